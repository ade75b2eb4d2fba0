# Repair buffers join the supplies before the placed database is written
global_connect
