# Stepping B: sign-off configuration and own checks
