# Design name of the layout flow, read by the Makefile.
DESIGN := odawara_pdcch

# SPEED GRADES
# One RTL, laid out at each grade's core clock period. The 1,350 MHz grade
# is the default and keeps the names of the first releases.
GRADE ?= 1350
GRADES := 1350 1500
GRADE_PERIOD_PS.1350 := 741
GRADE_PERIOD_PS.1500 := 666.7
GRADE_SUFFIX.1350 :=
GRADE_SUFFIX.1500 := _1500

# FOOTPRINTS
# The compact derivative lays out the 1,350 MHz grade's netlist on the
# outline that a 70% start gives. Each footprint's start target is read by
# the floorplan check, and its pin table by the hand-off.
FOOTPRINT ?= full
FOOTPRINTS := full compact
FOOTPRINT_SUFFIX.full :=
FOOTPRINT_SUFFIX.compact := _compact
FOOTPRINT_GRADES.full := $(GRADES)
FOOTPRINT_GRADES.compact := 1350
START_UTILIZATION.full := 63
START_UTILIZATION.compact := 70
PIN_TABLE.full := tests/pins/release_1.2.txt
PIN_TABLE.compact := tests/pins/compact_1.5.txt
