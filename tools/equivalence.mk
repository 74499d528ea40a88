# ============================================================================
# equivalence.mk : equivalence of a layout netlist with the RTL
# ============================================================================

EQCHECK_WALL    := 600
EQCHECK_THREADS := 4

# The SS views of the cells that synthesis maps to, scan flops included
EQCHECK_LIBS := $(foreach vt,RVT LVT, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ----------------------------------------------------------------------------
# Unstitched scan
# ----------------------------------------------------------------------------

# Until the chains are stitched, scan_out is tied low and every SI sits on
# its own QN, so scan_en is held at 0 and scan_out is taken off both sides.
EQCHECK_HELD    := scan_en=0
EQCHECK_REMOVED := scan_out

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# $(call equivalence,TOP,FOLDER,NETLIST,SOURCES,CLOCKS,STAGES)
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the real folder with inputs/ below it.
# Without the stages of the same synthesis run the search took over ten
# minutes on the port, against a quarter of a minute with them.
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/inputs
	cp -r $(6) $(2)/inputs/stages
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(EQCHECK_REMOVED)) \
	    --findings $(2)/findings.txt -o $(2)/inputs/reference.v $(4) > $(2)/reference.log 2>&1
	python3 tools/eqcheck_job.py --top $(1) --netlist $(3) --folder $(2) --wall $(EQCHECK_WALL) \
	    --threads $(EQCHECK_THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(foreach clock,$(5),--clock '$(clock)') $(addprefix --hold ,$(EQCHECK_HELD)) \
	    $(addprefix --remove-port ,$(EQCHECK_REMOVED)) --drop-cell TAPCELL_ASAP7_75t_R \
	    --hints inputs/stages
	cd "$$(realpath $(2))" && \
	    eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -i 'verdict' run.log | tail -1; exit $$status
endef
