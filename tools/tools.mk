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
# Pictures
# ----------------------------------------------------------------------------

# $(call picture,SCRIPT,LOG). The router cannot draw and its databases do
# not open in OpenROAD, so the picture is drawn from the DEF.
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
	@openroad -version
