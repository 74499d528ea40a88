# ============================================================================
# tools.mk : how each flow step invokes its tool
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

LAYOUT_THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,LEVEL,FOLDER,SDC,SOURCES)
# The thread count is pinned inside the script.
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/logs/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG), with the settings in the environment
layout = laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

ASAP7     := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
GDS_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
             $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds

# $(call stream,TOP,DEF,GDS,LOG). KLayout finds the LEFs relative to the
# DEF's folder, so the technology file is made beside the DEF; streamed
# with another, the GDS loses its vias with only a warning.
stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
             --template $(ASAP7)/KLayout/asap7.lyt --output $(dir $(2))klayout.lyt \
             --lef-files $(GDS_LEFS) --reference-dir $(dir $(2)) > $(4) 2>&1 && \
         klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(GDS_CELLS)" \
             -rd seal_file="" -rd out_file=$(3) -rd tech_file=$(dir $(2))klayout.lyt \
             -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(4) 2>&1

# $(call stream_blocks,TOP,DEF,GDS,LOG,BLOCK_LEFS,BLOCK_GDS) streams a level
# that places hardened blocks and register files. The kit's register files
# ship no layout, so their cells may stay empty.
STREAM_MACRO_LEFS := $(ASAP7)/lef/fakeregfile_32x46.lef $(ASAP7)/lef/fakeregfile_128x64.lef

stream_blocks = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
             --template $(ASAP7)/KLayout/asap7.lyt --output $(dir $(2))klayout.lyt \
             --lef-files $(GDS_LEFS) $(STREAM_MACRO_LEFS) $(abspath $(5)) --reference-dir $(dir $(2)) > $(4) 2>&1 && \
         GDS_ALLOW_EMPTY='fakeregfile.*' \
         klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(GDS_CELLS) $(6)" \
             -rd seal_file="" -rd out_file=$(3) -rd tech_file=$(dir $(2))klayout.lyt \
             -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(4) 2>&1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(call picture,SCRIPT,LOG). The router cannot draw and its databases do
# not open in OpenROAD, so the picture is drawn from the DEF.
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_THREADS := 4

# $(call timer,SCRIPT,LOG), with the settings in the environment. The router
# times the checks because it reads its own databases, and flat timing of
# the whole hierarchy takes it well under a minute.
timer = laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS), in four states. Cell models run
# without their specify blocks.
simulate = poppy sim -f $(1) --top $(2) --threads $(CHECK_THREADS) -nospecify $(4) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Spare cell sizing
# ----------------------------------------------------------------------------

# The cones of the candidate late fixes, each mapped onto the spare kinds
# alone, from which the spare groups are sized. The counts are printed by
# kind, tie cells left out.
SPARE_CONES := magnitude threshold counter_bit enable_term

.PHONY: spare-cones
spare-cones:
	@mkdir -p $(BUILD)/spares
	@for cone in $(SPARE_CONES); do \
	    gatesyn tools/spare_cones.tcl $$cone $(BUILD)/spares > $(BUILD)/spares/$$cone.log 2>&1 \
	        || { echo "FAIL  cone $$cone, see $(BUILD)/spares/$$cone.log"; exit 1; }; \
	    echo "cone $$cone"; \
	    grep -E '^ +[0-9]+ +[0-9.]+ +[A-Z]' $(BUILD)/spares/$$cone.txt | grep -v TIELO; \
	done

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
	@openroad -version
