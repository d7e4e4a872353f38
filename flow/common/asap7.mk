export PLATFORM       = asap7
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# The platform sets this list after the design's configuration, so it is overridden here.
# Flops stay LVT and never DFFHQx4, which has no scan twin. Unlike the platform's list, scan
# flops are free, so that repair can size the flops once they are swapped.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *DFF*_R *DFF*_SL SDF*_R SDF*_SL
export DONT_USE_CELLS

export MIN_ROUTING_LAYER   = M2
export SKIP_REPORT_METRICS = 1
export SLVT_SHARE_LIMIT    = 0.25

# Repair keeps slew and load 20% inside the Liberty limits, because the scan enable's long nets
# came out of routing just over the flops' slew limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
