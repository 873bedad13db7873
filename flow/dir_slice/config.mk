# Synthesis of the slice top, with the partitions as black boxes
export DESIGN_NAME = dir_slice
export PLATFORM = asap7
# PROJECT_DIR comes from flow/flow.mk

export VERILOG_FILES = $(PROJECT_DIR)/rtl/dir_pkg.sv $(filter-out %/dir_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/dir_slice/dir_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dir_bank dir_tracker
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/dir_slice/canonicalize.tcl

# Only for the partitions' register file wrappers, which the front end reads with the rest
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The partitions are black boxes without a cost, which hierarchical synthesis needs.
export SYNTH_HIERARCHICAL = 0
