# LAYOUT TOOLS

# Place and route in batch: runs one Tcl script of flow/ and exits
PNR_THREADS ?= 8
PNR = laypnr -exit

# Pictures come from the open layout viewer, without a display
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
