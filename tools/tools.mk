# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 8
PNR_CMD = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
# Procedures that wrap the tool's own commands, sourced by the layout stages.
PNR_PROCS := tools/pnr_procs.tcl

# Pictures and the floorplan check run in plain OpenROAD, which cannot read the
# place-and-route tool's databases, so both read the stage's DEF.
OPENROAD := openroad
OPENROAD_THREADS := 4
OPENROAD_CMD = $(OPENROAD) -no_init -no_splash -exit -threads $(OPENROAD_THREADS)
OPENROAD_PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD)

# SIMULATION
SIM := poppy
SIM_THREADS := 4
SIM_CMD = $(SIM) sim

# Netlists run on the kit's cell models without their timing blocks. Scan starts
# from unknown; memory BIST runs once from each start state below, comma-separated.
SIM_NETLIST_CMD = $(SIM) sim -nospecify --threads $(SIM_THREADS)
SIM_NETLIST_STARTS = -initreg random:1,-initreg random:2,-initreg 1

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_CMD = tools/equiv.sh

export SYNTH_THREADS PNR_THREADS OPENROAD_THREADS SIM_THREADS EQUIV_THREADS PNR_PROCS
