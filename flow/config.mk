project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = demosaic
export CORNER = WC

# sources
export VERILOG_FILES = $(addprefix $(project_dir)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_dir)/design.json))
export SDC_FILE = $(project_dir)/flow/demosaic.sdc

# line and green-row SRAMs
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# mapping for speed: LVT flops and most logic, SLVT where ABC needs it
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(project_dir)/flow/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every module keeps its hierarchy, so that cells can be counted by unit and wrappers found by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
