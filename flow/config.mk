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

# MEMORY ORGANIZATIONS
# The wide-memory derivative takes the 1,350 MHz grade's netlist with its
# eleven 256x64 SRAMs in three 256x128, one 256x64 and one 256x256, on the
# grade's outline and pins. Its RTL is chosen by a define and the files of
# rtl/wide, since the bench sets no parameters.
MEMORY ?= narrow
MEMORIES := narrow wide
MEMORY_SUFFIX.narrow :=
MEMORY_SUFFIX.wide := _wide
MEMORY_GRADES.narrow := $(GRADES)
MEMORY_GRADES.wide := 1350
MEMORY_FOOTPRINTS.narrow := $(FOOTPRINTS)
MEMORY_FOOTPRINTS.wide := full
MEMORY_DEFINES.narrow :=
MEMORY_DEFINES.wide := PDCCH_WIDE_MEMORY
MEMORY_FILES.narrow :=
MEMORY_FILES.wide := rtl/wide/pdcch_ll_store.sv rtl/wide/pdcch_sram_256x128.sv rtl/wide/pdcch_sram_256x256.sv
SRAM_MASTERS.narrow := fakeram_256x64
SRAM_MASTERS.wide := fakeram_256x128 fakeram_256x64 fakeram7_256x256
