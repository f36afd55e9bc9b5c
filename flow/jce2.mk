# Lightship-JCE layout settings of the derivative jce2 (two casters): jce's
# settings, with its own outline

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Frozen before the first placement: the core derived by jce's rule (56%, 1.3:1,
# 15% growth, taps and macros, the same 2.16 um margin) from jce2's first
# synthesis at this commit's RTL (70,043 cells, 9,678 um2 of cells in the LEF's
# sizes). Die 179.982 x 234.090 um.
export FROZEN_CORE = 175.662 229.770

# The clock pin reaches past the reserved M6 track below the north edge. With
# this die height the free M6 track nearest the edge starts 6 nm inside the
# default 84 nm pin, so the router rose from M6 one track lower and joined the
# pin with 0.21 um of M5, which the trunk layer rule forbids.
export CLOCK_PIN_LENGTH = 0.144

# One more column of spare clusters across the wider north band
export SPARE_CLUSTERS = 75
