# Python model targets
