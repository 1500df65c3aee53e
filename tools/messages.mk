# Router messages that the stage targets print

# Overflow lines in a global-route log
PNR_OVERFLOW_MESSAGE := GRT-9038
