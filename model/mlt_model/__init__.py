# Tracker reference model
