# Tools of the mdet flow, for the repository's Makefile

# synthesis
SYNTH = gatesyn
SYNTH_VERSION = $(SYNTH) --version
# $(SYNTH_RUN) OUT_DIR FILE_LIST SDC
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# place and route, also the stock flow's OPENROAD_EXE
PNR = /usr/local/bin/laypnr
PNR_VERSION = $(PNR) -version
# $(PNR_RUN) SCRIPT
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
# settings of its own for the stock flow
PNR_FLOW_SETTINGS = PRE_FLOORPLAN_TCL=$(abspath tools/pnr_settings.tcl)

# simulation
SIM = poppy
SIM_VERSION = $(SIM) --version

# equivalence
EQUIV = eqcheck
EQUIV_VERSION = $(EQUIV) --version
# $(EQUIV_RUN) WORK_DIR NETLIST FILE_LIST STAGES_DIR
EQUIV_RUN = THREADS=$(THREADS) EQUIV=$(EQUIV) SYNTH=$(SYNTH) tools/equiv.sh

# $(SIM_UNIT) FILE_LIST TOP SEED LOG [OPTIONS]: one unit-bench run
SIM_UNIT = tools/sim_unit.sh
# $(SIM_PARAM) NAME=VALUE: a parameter of the bench's top
SIM_PARAM = -G
# $(SIM_THREADS): caps the simulator's threads at $(THREADS)
SIM_THREADS = --threads $(THREADS)

# $(call SIM_ACTIVITY,SAIF,SCOPE,FROM_PS): options that write the net activity
# below SCOPE, from FROM_PS to the end of the run, as SAIF
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)
