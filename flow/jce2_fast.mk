# Lightship-JCE layout settings of the grade jce2_fast: jce2 at 855 ps in
# jce2's outline, with SLVT open to timing repair

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))jce2.mk

# The constraints read the core clock period from the environment
export JCE_CORE_PERIOD = 855

# Repair may take SLVT on data cells (the own check holds the share at 32% or
# less). RVT stays first, so the flops and the clock tree keep their flavours;
# a run with FAST_VT="RVT LVT" leaves SLVT out.
FAST_VT ?= RVT LVT SLVT
export ASAP7_USE_VT = $(FAST_VT)

# No SLVT flop, latch or clock gate: SLVT goes only to data cells of failing
# setup paths
override export DONT_USE_CELLS += *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# The filler placer needs fillers of each implant, SLVT's too, but decaps
# only in RVT and LVT, since an SLVT decap leaks more for the same charge
override export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt)) \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
