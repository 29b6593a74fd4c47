# Load no word that is served while the request is up, so the last of back-to-back writes never crosses
s/^      pending <= ring_load | (pending & ~start);$/      pending <= (ring_load \& ~request) | (pending \& ~start);/
