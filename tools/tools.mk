# Tool commands and options

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Placement and routing
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Placement hooks of the router's own commands
export PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# Layout pictures, read by the open OpenROAD from DEF
PICTURE := openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit

# Simulation
SIM := poppy
SIM_THREADS := 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_ACTIVITY_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --activity $(ACTIVITY_FILE) --activity-scope $(ACTIVITY_SCOPE) --activity-from $(ACTIVITY_FROM_PS)
export SIM_RUN
