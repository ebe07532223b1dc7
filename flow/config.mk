# Design name of the layout flow, read by the Makefile.
DESIGN := odawara_pdcch
