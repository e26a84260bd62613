# Place-and-route invocation for the layout stages
PNR ?= laypnr
PNR_RUN ?= $(PNR) -exit
