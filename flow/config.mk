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
