# Final revision

# The limit rule reads every end-of-packet bit, so nothing is added here
