# Stepping B: the ECO on the routed stepping-A database
