# Place-and-route invocation for the layout stages
PNR ?= laypnr
PNR_RUN ?= $(PNR) -exit
LAYOUT_VIEWER ?= openroad -no_init -exit
