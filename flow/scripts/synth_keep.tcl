# KIT CELLS FROM THE RTL
# Clock gates, clock muxes, lockup latches and the scan enable gate are
# instantiated on purpose, so no optimization may remove or merge them.
setattr -set keep 1 t:sg13g2_*
