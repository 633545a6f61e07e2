# Tool commands and options

P := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# Libraries by corner; RVT first, since the first Vt gives the flops, taps and clock buffers
VTS := R L SL
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(P)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(P)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(P)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(P)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(P)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIB := $(P)/lib/NLDM/fakeregfile_64x64.lib
CELL_LEFS := $(P)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(P)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(P)/lef/fakeregfile_64x64.lef

# Synthesis
# DFFHQx4 has no scan twin, so registers go to DFFHQN, which the scan step swaps for SDFH
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)" \
  SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"
SYNTH_RUN = $(SYNTH_ENV) gatesyn tools/synth.tcl

# Place and route: the flow's stages run on this executable
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = laypnr -no_splash -threads $(THREADS) -exit
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Equivalence of a placed netlist with the RTL: $(1) top, $(2) RTL files, $(3) netlist,
# $(4) folder, $(5) synthesis stages, $(6) clocks. The checker refuses paths through a link
# and inputs in its own folder, so it runs in the real folder with the inputs one below.
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(SRAM_LIB)
EQUIV_JOB = tools/eqcheck.yaml
define EQUIV_CHECK
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(4)/findings.txt -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || { tail $(4)/ref.log ; exit 1 ; }
	python3 flow/scripts/drop_ports.py --top $(1) --port scan_out $(3) $(4)/in/netlist.v
	cp -r $(5) $(4)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(foreach clock,$(6),'$(clock)'))|" \
	  $(EQUIV_JOB) > $(4)/job.yaml
	cd $$(realpath $(4)) && eqcheck --config job.yaml > run.log 2>&1 ; status=$$? ; tail -5 run.log ; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status, not proved" ; exit 1 ; }
endef
comma := ,

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# The equivalence step under the checker's name
.PHONY: eqcheck
eqcheck: equivalence
