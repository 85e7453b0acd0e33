# Tool commands and recipes, included by the top-level Makefile

# tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# layout
# PNR_RUN takes a Tcl script of OpenROAD's commands: $(PNR_RUN) flow/floorplan.tcl. The stock
# layout flow finds the same program through OPENROAD_EXE.
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_EXE ?= $(shell command -v $(PNR))
# The router's tree builder spends skew on timing unless a limit bounds it.
PNR_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -distance_between_buffers $(CTS_BUFFER_DISTANCE)

# design
# LANES overrides the package default of SERPENS_LANES when it is given.
LANES ?=
SYNTH_TOP ?= serpens_csi
SYNTH_THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# synthesis
# SYNTH_RUN writes $(SYNTH_NETLIST) and $(SYNTH_CONSTRAINTS), a copy of the functional SDC,
# with its reports and log beside them. SYNTH_UNIT_RUN synthesizes one module alone for early
# timing, as in make UNIT=mac_lane.
SYNTH_OUT ?= $(FLOW_DIR)/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_OPTIONS ?=
SYNTH_NETLIST = $(SYNTH_OUT)/$(SYNTH_TOP).v
SYNTH_CONSTRAINTS = $(SYNTH_OUT)/$(SYNTH_TOP).sdc
UNIT ?= mac_lane
UNIT_OUT ?= build/synth/unit/$(UNIT)
UNIT_FILES ?= $(wildcard $(RTL_FILES))

synth_command = mkdir -p $(2) && \
	$(SYNTH) --run-record $(2)/run.json tools/synth.tcl \
	top=$(1) out=$(2) sdc=$(3) $(if $(LANES),lanes=$(LANES)) threads=$(SYNTH_THREADS) $(SYNTH_OPTIONS) \
	$(4) >$(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
SYNTH_RUN = $(call synth_command,$(SYNTH_TOP),$(SYNTH_OUT),$(SYNTH_SDC),$(RTL_FILES))
SYNTH_UNIT_RUN = $(call synth_command,$(UNIT),$(UNIT_OUT),constraints/unit.sdc,$(UNIT_FILES))

# simulation and equivalence
# SIM_RUN takes a file list, a bench top and a seed: $(SIM_RUN) -f FILES.f --top TB --seed N.
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate
EQUIV_RUN = $(EQUIV) --config
