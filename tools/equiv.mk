# Equivalence of the placed tile and its RTL, for the project Makefile
EQCHECK       ?= eqcheck
EQUIV_BUILD   ?= $(CURDIR)/build/equiv
EQUIV_DB      ?= $(TILE_RESULTS)/3_place.odb
EQUIV_STAGES  ?= $(TILE_BUILD)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 900

# A netlist given as EQUIV_NETLIST=FILE is checked as it stands, and no database is read.
EQUIV_NETLIST ?=
EQUIV_PLACED  := $(EQUIV_BUILD)/mxu_tile_place.v
EQUIV_REF     := $(EQUIV_BUILD)/mxu_tile_ref.v
EQUIV_RUN     := $(EQUIV_BUILD)/run

# Slow-corner cells and the macros, in the order synthesis reads them
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
               SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz)) \
             $(EQUIV_LIB_DIR)/fakeram7_256x32.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: tile-equiv

# The scan outputs are taken off both sides, because the chains are stitched after synthesis and the
# RTL ties them low. With scan_en held low the chains carry no function, so this check leaves them to
# the scan shift simulation.
tile-equiv: $(or $(EQUIV_NETLIST),$(EQUIV_DB))
	mkdir -p $(EQUIV_BUILD)
	$(if $(EQUIV_NETLIST),,NETLIST_DB=$(EQUIV_DB) NETLIST_OUTPUT=$(EQUIV_PLACED) \
	  $(LAYPNR) -exit -no_init -threads $(EQUIV_THREADS) $(TILE_SCRIPTS)/write_netlist.tcl \
	  > $(EQUIV_BUILD)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_BUILD)/write_netlist.log; exit 1; })
	$(GATESYN) ref --top mxu_tile $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	  --ignore-assertions --remove-port scan_out --findings $(EQUIV_BUILD)/ref_findings.txt \
	  -o $(EQUIV_REF) $(TILE_RTL) \
	  > $(EQUIV_BUILD)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }
	tools/equiv_job.py --work $(EQUIV_RUN) --top mxu_tile --reference $(EQUIV_REF) \
	  --netlist $(or $(EQUIV_NETLIST),$(EQUIV_PLACED)) --hints $(EQUIV_STAGES) \
	  --clock core_clk --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) $(EQUIV_LIBS)
	cd -P $(EQUIV_RUN) && $(EQCHECK) --config job.yaml
