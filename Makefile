# ============================================================================
# Makefile : synthesis and layout of the transcoding decoder
# ============================================================================

include tools/tools.mk

BUILD    := build
PORT     := $(BUILD)/tdec_port
TOP      := $(BUILD)/tdec_top

PACKAGE  := rtl/tdec_pkg.sv
RTL      := $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))

PORT_SDC ?= constraints/tdec_port_func.sdc
TOP_SDC  ?= constraints/tdec_top_func.sdc

COMMON   := flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan scan place ci-flow clean FORCE \
        port-synth port-floorplan port-scan port-gplace port-place port-views port-image \
        top-synth top-floorplan top-scan top-place top-image tool-versions

synth:     port-synth top-synth
floorplan: port-floorplan top-floorplan
scan:      port-scan top-scan
place:     port-place top-place

# Main partition through global placement
ci-flow:   port-gplace

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a step's inputs and is rewritten only when
# they change, so a step reruns on new content and not on new dates.
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

port-synth:     $(PORT)/synth.v
port-floorplan: $(PORT)/floorplan.odb
port-scan:      $(PORT)/scan.odb
port-gplace:    $(PORT)/gplace.odb
port-place:     $(PORT)/place.odb
port-views:     $(PORT)/tdec_port_slow.lib $(PORT)/tdec_port_fast.lib
port-image:     $(PORT)/place.png

PORT_ENV := BUILD_DIR=$(PORT) SDC=$(PORT_SDC) NETLIST=$(PORT)/synth.v

$(PORT)/synth.stamp: $(RTL) tools/synth.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/synth.v: $(PORT)/synth.stamp
	$(call synthesize,tdec_port,$(PORT),$(PORT_SDC),$(RTL))

$(PORT)/floorplan.stamp: $(PORT)/synth.v $(COMMON) flow/tdec_port/floorplan.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/floorplan.odb: $(PORT)/floorplan.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/floorplan.tcl,$(PORT)/logs/floorplan.log)

$(PORT)/scan.stamp: $(PORT)/floorplan.odb $(COMMON) flow/tdec_port/scan.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/scan.odb: $(PORT)/scan.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/scan.tcl,$(PORT)/logs/scan.log)

$(PORT)/gplace.stamp: $(PORT)/scan.odb $(COMMON) flow/tdec_port/gplace.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/gplace.odb: $(PORT)/gplace.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/gplace.tcl,$(PORT)/logs/gplace.log)

$(PORT)/place.stamp: $(PORT)/gplace.odb $(COMMON) flow/tdec_port/place.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/place.odb $(PORT)/place.def &: $(PORT)/place.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/place.tcl,$(PORT)/logs/place.log)

# The views of the placed partition, one corner a session
$(PORT)/views.stamp: $(PORT)/place.odb $(COMMON) flow/tdec_port/views.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/tdec_port.lef $(PORT)/tdec_port_slow.lib &: $(PORT)/views.stamp
	CORNER=slow $(PORT_ENV) $(call layout,flow/tdec_port/views.tcl,$(PORT)/logs/views_slow.log)

$(PORT)/tdec_port_fast.lib: $(PORT)/views.stamp
	CORNER=fast $(PORT_ENV) $(call layout,flow/tdec_port/views.tcl,$(PORT)/logs/views_fast.log)

$(PORT)/place.png: $(PORT)/place.def flow/image.tcl
	DEF=$(PORT)/place.def IMAGE=$@ IMAGE_RESOLUTION=0.1 $(call picture,flow/image.tcl,$(PORT)/logs/image.log)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-place:     $(TOP)/place.odb
top-image:     $(TOP)/place.png

TOP_ENV := BUILD_DIR=$(TOP) SDC=$(TOP_SDC) NETLIST=$(TOP)/synth.v \
           BOX_LEF=$(PORT)/tdec_port.lef BOX_LIBERTY=$(PORT)/tdec_port_slow.lib

$(TOP)/synth.stamp: $(RTL) tools/synth.tcl $(TOP_SDC) $(PORT)/tdec_port_slow.lib FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	BLACK_BOXES=tdec_port BOX_LIBERTY=$(PORT)/tdec_port_slow.lib \
	$(call synthesize,tdec_top,$(TOP),$(TOP_SDC),$(RTL))

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(PORT)/tdec_port.lef $(COMMON) flow/tdec_top/floorplan.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/scan.stamp: $(TOP)/floorplan.odb $(COMMON) flow/tdec_top/scan.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/scan.tcl,$(TOP)/logs/scan.log)

$(TOP)/place.stamp: $(TOP)/scan.odb $(COMMON) flow/tdec_top/place.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/place.tcl,$(TOP)/logs/place.log)

$(TOP)/place.png: $(TOP)/place.def $(PORT)/tdec_port.lef flow/image.tcl
	DEF=$(TOP)/place.def BOX_LEF=$(PORT)/tdec_port.lef IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	$(call picture,flow/image.tcl,$(TOP)/logs/image.log)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf $(PORT) $(TOP)
