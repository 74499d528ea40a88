# ============================================================================
# Makefile : synthesis and layout of the transcoding decoder
# ============================================================================

include tools/tools.mk
include tools/equivalence.mk

BUILD    := build
PORT     := $(BUILD)/tdec_port
TOP      := $(BUILD)/tdec_top
ECO_SRC  := $(BUILD)/eco/src

PACKAGE  := rtl/tdec_pkg.sv
RTL      := $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))

# The RTL is frozen, and its fixes are patches in eco/ (see ECO sources
# below). Both levels are built from the patched copy.
ECO_RTL  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

PORT_SDC ?= constraints/tdec_port_func.sdc
PORT_SHIFT_SDC ?= constraints/tdec_port_shift.sdc
TOP_SDC  ?= constraints/tdec_top_func.sdc
TOP_SHIFT_SDC ?= constraints/tdec_top_shift.sdc

COMMON   := flow/settings.tcl flow/common.tcl tools/router.tcl
TOP_COMMON := $(COMMON) flow/tdec_top/settings.tcl flow/tdec_top/common.tcl tools/eco_repair.tcl

.PHONY: synth floorplan scan place ci-flow ci ci-eco clean FORCE signoff handoff \
        ci-model lane-bench ci-function ci-early ci-floorplan port-equivalence \
        port-synth port-floorplan port-scan port-gplace port-place port-views port-image \
        port-stitch port-cts port-route port-final port-gds port-signoff \
        top-synth top-floorplan top-scan top-place top-image tool-versions \
        top-stitch top-cts top-route top-final top-gds top-signoff top-eco top-scan-image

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
# Partition views
# ----------------------------------------------------------------------------

# Each corner's view of a partition layout is written as two models, one
# corner and one mode a session, which are merged into the view that the top
# and the hand-off read. The view carries core_clk and the lane clocks from
# the func model and scan_clk from the shift model. Beside it stand the
# clock arrivals at the partition's registers, since the early end of the
# view's clock tree paths can be a lockup latch, and their midpoint is not
# the registers' mean. On a copied build folder, make the views with -o on
# the database and the extracted parasitics, so that no earlier stage starts
# on file dates.
VIEW_CORNERS := slow:SS typical:TT fast:FF

# $(call partition_views,FOLDER,DATABASE,EXTRACTION,ENV,CORNER:SPEF)
define partition_views
$(call view_model,$(1),$(2),$(3),$(4),$(word 1,$(subst :, ,$(5))),$(word 2,$(subst :, ,$(5))),func)
$(call view_model,$(1),$(2),$(3),$(4),$(word 1,$(subst :, ,$(5))),$(word 2,$(subst :, ,$(5))),shift)
$(call view_merge,$(1),$(word 1,$(subst :, ,$(5))))
endef

# $(call view_model,FOLDER,DATABASE,EXTRACTION,ENV,CORNER,SPEF,MODE). The
# abstract comes with the slow func model.
define view_model
$(if $(filter slow-func,$(5)-$(7)),$(1)/tdec_port.lef) $(1)/tdec_port_$(5)_$(7).lib $(1)/tdec_port_$(5)_$(7)_clocks.txt &: \
        $(1)/views.stamp
	CORNER=$(5) MODE=$(7) DATABASE=$(2) SPEF=$(3)/parasitics/$(6).spef $(4) \
	$$(call layout,flow/tdec_port/views.tcl,$(1)/logs/views_$(5)_$(7).log)

endef

# $(call view_merge,FOLDER,CORNER)
define view_merge
$(1)/tdec_port_$(2).lib $(1)/tdec_port_$(2)_clocks.txt &: $(1)/tdec_port_$(2)_func.lib $(1)/tdec_port_$(2)_shift.lib \
        $(1)/tdec_port_$(2)_func_clocks.txt $(1)/tdec_port_$(2)_shift_clocks.txt scripts/merge_views.py
	@python3 scripts/merge_views.py --corner $(2) --func $(1)/tdec_port_$(2)_func.lib \
	    --shift $(1)/tdec_port_$(2)_shift.lib --view $(1)/tdec_port_$(2).lib \
	    --clock-parts $(1)/tdec_port_$(2)_func_clocks.txt $(1)/tdec_port_$(2)_shift_clocks.txt \
	    --clocks $(1)/tdec_port_$(2)_clocks.txt > $(1)/logs/views_$(2)_merge.log 2>&1; \
	$$(call verdict,$(1)/logs/views_$(2)_merge.log,^every )

endef

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

port-synth:     $(PORT)/synth.v
port-floorplan: $(PORT)/floorplan.odb
port-scan:      $(PORT)/scan.odb
port-gplace:    $(PORT)/gplace.odb
port-place:     $(PORT)/place.odb
port-stitch:    $(PORT)/stitch.odb
port-cts:       $(PORT)/cts.odb
port-route:     $(PORT)/route.odb
port-final:     $(PORT)/final.odb
port-gds:       $(PORT)/final.gds
port-views:     $(PORT)/tdec_port.lef $(foreach corner,slow typical fast,$(PORT)/tdec_port_$(corner).lib \
                    $(PORT)/tdec_port_$(corner)_clocks.txt)
port-image:     $(PORT)/place.png $(PORT)/final.png

PORT_ENV := BUILD_DIR=$(PORT) SDC=$(PORT_SDC) SHIFT_SDC=$(PORT_SHIFT_SDC) NETLIST=$(PORT)/synth.v

$(PORT)/synth.stamp: $(ECO_RTL) tools/synth.tcl $(PORT_SDC) flow/tdec_port/eco_nets.tcl FORCE
	$(stamp)

$(PORT)/synth.v: $(PORT)/synth.stamp
	$(call synthesize,tdec_port,$(PORT),$(PORT_SDC),$(ECO_RTL))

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

$(PORT)/stitch.stamp: $(PORT)/place.odb $(COMMON) flow/tdec_port/stitch.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT)/stitch.odb: $(PORT)/stitch.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/stitch.tcl,$(PORT)/logs/stitch.log)

$(PORT)/cts.stamp: $(PORT)/stitch.odb $(COMMON) flow/tdec_port/cts.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(PORT)/cts.odb: $(PORT)/cts.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/cts.tcl,$(PORT)/logs/cts.log)

$(PORT)/route.stamp: $(PORT)/cts.odb $(COMMON) flow/tdec_port/route.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(PORT)/route.odb: $(PORT)/route.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/route.tcl,$(PORT)/logs/route.log)

$(PORT)/final.stamp: $(PORT)/route.odb $(COMMON) flow/tdec_port/finish.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v &: $(PORT)/final.stamp
	$(PORT_ENV) $(call layout,flow/tdec_port/finish.tcl,$(PORT)/logs/finish.log)

$(PORT)/final.gds: $(PORT)/final.def
	$(call stream,tdec_port,$(PORT)/final.def,$@,$(PORT)/logs/gds.log)

# Sign-off's own extraction of the final partition, which its views are
# timed on. The run writes only its parasitics, in a folder of its own.
PORT_EXTRACTION := $(PORT)/extraction
PORT_EXTRACTED  := $(foreach corner,SS TT FF,$(PORT_EXTRACTION)/parasitics/$(corner).spef)

$(PORT)/extraction.stamp: $(PORT)/final.def signoff/tdec_port.toml FORCE
	$(stamp)

$(PORT_EXTRACTED) &: $(PORT)/extraction.stamp
	signoff run signoff/tdec_port.toml --only parasitics --out $(PORT_EXTRACTION) -j $(SIGNOFF_CORES) \
	    > $(PORT)/logs/extraction.log 2>&1
	@for spef in $(PORT_EXTRACTED); do test -s $$spef || { echo "FAIL  extraction missing: $$spef"; exit 1; }; done

# The views of the final partition
$(PORT)/views.stamp: $(PORT)/final.odb $(PORT_EXTRACTED) $(COMMON) flow/tdec_port/views.tcl $(PORT_SDC) \
                     $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_views,$(PORT),$(PORT)/final.odb,$(PORT_EXTRACTION),\
    $(PORT_ENV),$(corner))))

$(PORT)/place.png: $(PORT)/place.def flow/image.tcl
	DEF=$(PORT)/place.def IMAGE=$@ IMAGE_RESOLUTION=0.1 $(call picture,flow/image.tcl,$(PORT)/logs/image.log)

$(PORT)/final.png: $(PORT)/final.def flow/image.tcl
	DEF=$(PORT)/final.def IMAGE=$@ IMAGE_RESOLUTION=0.1 $(call picture,flow/image.tcl,$(PORT)/logs/final_image.log)

# The whole sign-off of the partition, on the final layout and its views
port-signoff: $(PORT)/final.def $(PORT)/final.gds port-views
	signoff run signoff/tdec_port.toml $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-place:     $(TOP)/place.odb
top-stitch:    $(TOP)/stitch.odb
top-cts:       $(TOP)/cts.odb
top-route:     $(TOP)/route.odb
top-final:     $(TOP)/final.odb
top-gds:       $(TOP)/final.gds
top-image:     $(TOP)/place.png $(TOP)/final.png

# The top is built from the patched RTL on the views of the partition that
# it places
TOP_PORT := $(PORT)
TOP_ENV  := BUILD_DIR=$(TOP) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) NETLIST=$(TOP)/synth.v \
            BOX_LEF=$(TOP_PORT)/tdec_port.lef BOX_LIBERTY=$(TOP_PORT)/tdec_port_slow.lib \
            BOX_LIBERTY_SLOW=$(TOP_PORT)/tdec_port_slow.lib BOX_LIBERTY_FAST=$(TOP_PORT)/tdec_port_fast.lib

# From the tree on, both corners are timed on the partition's views
TOP_VIEWS := $(TOP_PORT)/tdec_port.lef $(TOP_PORT)/tdec_port_slow.lib $(TOP_PORT)/tdec_port_fast.lib

$(TOP)/synth.stamp: $(ECO_RTL) tools/synth.tcl $(TOP_SDC) $(TOP_PORT)/tdec_port_slow.lib FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	BLACK_BOXES=tdec_port BOX_LIBERTY=$(TOP_PORT)/tdec_port_slow.lib \
	$(call synthesize,tdec_top,$(TOP),$(TOP_SDC),$(ECO_RTL))

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_PORT)/tdec_port.lef $(TOP_COMMON) flow/tdec_top/floorplan.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/scan.stamp: $(TOP)/floorplan.odb $(TOP_COMMON) flow/tdec_top/scan.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/scan.tcl,$(TOP)/logs/scan.log)

$(TOP)/place.stamp: $(TOP)/scan.odb $(TOP_COMMON) flow/tdec_top/place.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/place.tcl,$(TOP)/logs/place.log)

$(TOP)/place.png: $(TOP)/place.def $(TOP_PORT)/tdec_port.lef flow/image.tcl
	DEF=$(TOP)/place.def BOX_LEF=$(TOP_PORT)/tdec_port.lef IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	$(call picture,flow/image.tcl,$(TOP)/logs/image.log)

$(TOP)/stitch.stamp: $(TOP)/place.odb $(TOP_COMMON) flow/tdec_top/stitch.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/stitch.odb: $(TOP)/stitch.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/stitch.tcl,$(TOP)/logs/stitch.log)

$(TOP)/cts.stamp: $(TOP)/stitch.odb $(TOP_VIEWS) $(TOP_COMMON) flow/tdec_top/cts.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/cts.tcl,$(TOP)/logs/cts.log)

$(TOP)/route.stamp: $(TOP)/cts.odb $(TOP_VIEWS) $(TOP_COMMON) flow/tdec_top/route.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/route.tcl,$(TOP)/logs/route.log)

$(TOP)/final.stamp: $(TOP)/route.odb $(TOP_VIEWS) $(TOP_COMMON) flow/tdec_top/finish.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/finish.tcl,$(TOP)/logs/finish.log)

# The partitions' layout is merged in. The register files have none, so
# their cells stay empty.
$(TOP)/final.gds: $(TOP)/final.def $(TOP_PORT)/final.gds
	$(call stream_blocks,tdec_top,$(TOP)/final.def,$@,$(TOP)/logs/gds.log,$(TOP_PORT)/tdec_port.lef,$(TOP_PORT)/final.gds)

$(TOP)/final.png: $(TOP)/final.def $(TOP_PORT)/tdec_port.lef flow/image.tcl
	DEF=$(TOP)/final.def BOX_LEF=$(TOP_PORT)/tdec_port.lef IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	$(call picture,flow/image.tcl,$(TOP)/logs/final_image.log)

# Shift-mode hold and the cfg_out_ready port buffer, mended on the routed
# top. Make it with -o on the final top and partition files, or their
# stamps may start the earlier stages again.
top-eco: $(TOP)/eco.gds $(TOP)/eco.png

$(TOP)/eco.stamp: $(TOP)/final.odb $(TOP_VIEWS) $(TOP_COMMON) flow/tdec_top/eco.tcl tools/eco_repair.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) FORCE
	$(stamp)

$(TOP)/eco.odb $(TOP)/eco.def $(TOP)/eco.v &: $(TOP)/eco.stamp
	$(TOP_ENV) $(call layout,flow/tdec_top/eco.tcl,$(TOP)/logs/eco.log)

$(TOP)/eco.gds: $(TOP)/eco.def $(TOP_PORT)/final.gds
	$(call stream_blocks,tdec_top,$(TOP)/eco.def,$@,$(TOP)/logs/eco_gds.log,$(TOP_PORT)/tdec_port.lef,$(TOP_PORT)/final.gds)

$(TOP)/eco.png: $(TOP)/eco.def $(TOP_PORT)/tdec_port.lef flow/image.tcl
	DEF=$(TOP)/eco.def BOX_LEF=$(TOP_PORT)/tdec_port.lef IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	$(call picture,flow/image.tcl,$(TOP)/logs/eco_image.log)

# The ECO top with the scan_clk tree's wires, its buffers and the root mux
# marked over the partitions and the top's own cells
top-scan-image: $(TOP)/scan_tree.png

$(TOP)/scan_tree.png: $(TOP)/eco.def $(TOP_PORT)/tdec_port.lef scripts/scan_tree_picture.py
	python3 scripts/scan_tree_picture.py --def $(TOP)/eco.def \
	    --lef $(GDS_LEFS) $(TOP_PORT)/tdec_port.lef $(STREAM_MACRO_LEFS) \
	    --image $@ --width 1200 > $(TOP)/logs/scan_tree_image.log 2>&1

# The whole sign-off of the top, on the ECO layout, which needs the
# partition's own to pass
top-signoff: $(TOP)/synth.v $(TOP)/eco.def $(TOP)/eco.gds port-views
	signoff run signoff/tdec_top.toml $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# ECO sources
# ----------------------------------------------------------------------------

# The RTL, model, testbench and tests stay as frozen, and every functional
# change since release 1.1 lives in eco/ as a patch. The patches are applied
# to copies of rtl/, model/, tb/ and tests/, and both levels are built from
# those copies.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/*.sh tb/models/*.sv tests/*.sv \
                          tests/lane_front/* tests/cases/*)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched.stamp

$(ECO_RTL): $(ECO_SRC)/patched.stamp ;

$(ECO_SRC)/inputs.stamp: $(ECO_PATCHES) $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/patched.stamp: $(ECO_SRC)/inputs.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Both levels from their sources to GDS, the sign-off command at each level,
# the project's own checks on what it signed, and the hand-off views. Every
# step runs even after a failure, and the status says whether any failed.
# SIGNOFF_FLAGS=--release makes it the release run, which holds every
# figure to the committed record.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory port-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, from the final
# databases as they stand, so that the hand-off never starts a layout stage.
# The netlists and parasitics are written afresh from those databases, and
# the partition's abstract and timing views are its own. Each SDC is the
# project's, with its mean clock arrivals resolved on the hand-off netlist
# and parasitics, so that it reads no other file. The hand-off ends by
# reading each level's views back together in the timer.
HANDOFF      := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF)/tdec_port
HANDOFF_TOP  := $(HANDOFF)/tdec_top
PORT_FINAL   ?= $(PORT)/final.odb
PORT_VIEWS   ?= $(PORT)
TOP_FINAL    ?= $(TOP)/eco.odb
TOP_GDS      ?= $(TOP_FINAL:.odb=.gds)

.PHONY: handoff-views handoff-sdc handoff-read

handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-read

# Each GDS is the one streamed from the DEF of its database's name, and the
# abstract and timing views are written from the database itself
PORT_GDS_FINAL   := $(PORT_FINAL:.odb=.gds)
PORT_VIEWS_FINAL := $(PORT_VIEWS)/tdec_port.lef \
                    $(PORT_VIEWS)/tdec_port_slow.lib $(PORT_VIEWS)/tdec_port_typical.lib \
                    $(PORT_VIEWS)/tdec_port_fast.lib

# The partition views that the top's layout was built on. The top's last
# stamp holds their checksums.
TOP_BUILT_ON ?= $(TOP_VIEWS)

# $(call older,FILE,THAN) fails when FILE is older than THAN
older = if test $(2) -nt $(1); then echo "FAIL  $(1) is older than $(2)"; exit 1; fi

# A view older than its database, or a GDS older than the DEF that it is
# streamed from, is left from an earlier layout. The GDS is not held to the
# database: where the database is read back from the DEF in a stage of its
# own, as the partition ECO's is, the two are written side by side in either
# order. A top older than the partition's abstract or timing views was built
# on an earlier partition, and a top GDS older than the partition's merged an
# earlier one.
handoff-views:
	@for file in $(PORT_FINAL) $(PORT_FINAL:.odb=.def) $(PORT_GDS_FINAL) $(PORT_VIEWS_FINAL) \
	             $(TOP_FINAL) $(TOP_FINAL:.odb=.def) $(TOP_GDS) $(LANE_REPORT); do \
	    test -s $$file || { echo "FAIL  hand-off input missing: $$file"; exit 1; }; \
	done
	@for file in $(PORT_VIEWS_FINAL); do $(call older,$$file,$(PORT_FINAL)); done
	@$(call older,$(PORT_GDS_FINAL),$(PORT_FINAL:.odb=.def))
	@$(call older,$(TOP_GDS),$(TOP_FINAL:.odb=.def))
	@for file in $(TOP_BUILT_ON); do \
	    grep -qx "$$(sha256sum $$file)" $(TOP_FINAL:.odb=.stamp) || \
	        { echo "FAIL  $(TOP_FINAL) was not built on $$file as it stands"; exit 1; }; \
	done
	@$(call older,$(TOP_GDS),$(PORT_FINAL:.odb=.gds))
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_PORT) $(HANDOFF_TOP) $(HANDOFF)/logs
	cp $(PORT_FINAL:.odb=.gds) $(HANDOFF_PORT)/tdec_port.gds
	cp $(PORT_VIEWS)/tdec_port.lef $(HANDOFF_PORT)/tdec_port.lef
	cp $(PORT_VIEWS)/tdec_port_slow.lib $(HANDOFF_PORT)/tdec_port_SS.lib
	cp $(PORT_VIEWS)/tdec_port_typical.lib $(HANDOFF_PORT)/tdec_port_TT.lib
	cp $(PORT_VIEWS)/tdec_port_fast.lib $(HANDOFF_PORT)/tdec_port_FF.lib
	cp $(TOP_GDS) $(HANDOFF_TOP)/tdec_top.gds
	cp $(LANE_REPORT) $(HANDOFF)/lanes.rst
	@LEVEL=tdec_port DATABASE=$(PORT_FINAL) FOLDER=$(HANDOFF_PORT) \
	$(call timer,scripts/handoff_layout.tcl,$(HANDOFF)/logs/layout_tdec_port.log); \
	$(call verdict,$(HANDOFF)/logs/layout_tdec_port.log,^\[ERROR )
	@LEVEL=tdec_top DATABASE=$(TOP_FINAL) FOLDER=$(HANDOFF_TOP) \
	$(call timer,scripts/handoff_layout.tcl,$(HANDOFF)/logs/layout_tdec_top.log); \
	$(call verdict,$(HANDOFF)/logs/layout_tdec_top.log,^\[ERROR )

# $(call handoff_sdc,LEVEL,MODE,PROJECT_SDC,DATABASE)
handoff_sdc = LEVEL=$(1) MODE=$(2) SDC=$(3) LAYOUT=$(4) FOLDER=$(HANDOFF)/$(1) PARTITION=$(HANDOFF_PORT) \
              $(call timer,scripts/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_$(1)_$(2).log); \
              $(call verdict,$(HANDOFF)/logs/sdc_$(1)_$(2).log,^\[ERROR )

handoff-sdc:
	@$(call handoff_sdc,tdec_port,func,$(PORT_SDC),$(PORT_FINAL))
	@$(call handoff_sdc,tdec_port,shift,$(PORT_SHIFT_SDC),$(PORT_FINAL))
	@$(call handoff_sdc,tdec_top,func,$(TOP_SDC),$(TOP_FINAL))
	@$(call handoff_sdc,tdec_top,shift,$(TOP_SHIFT_SDC),$(TOP_FINAL))

# Every level and mode is read, even after a failure. A missing file, a
# failed read or a name that matches nothing fails.
handoff-read:
	@mkdir -p $(HANDOFF)/logs
	@status=0; \
	for level in tdec_port tdec_top; do \
	    for mode in func shift; do \
	        log=$(HANDOFF)/logs/read_$${level}_$$mode.log; \
	        LEVEL=$$level MODE=$$mode FOLDER=$(HANDOFF)/$$level PARTITION=$(HANDOFF_PORT) \
	        $(call timer,scripts/handoff_read.tcl,$$log); \
	        ($(call verdict,$$log,^slack )) || status=1; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI := $(BUILD)/ci

CI_STEPS           := ci-model lane-bench ci-function ci-eco ci-flow port-equivalence ci-early ci-floorplan
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_PORT_CHECKS     ?= lock,design
SIGNOFF_CORES      := 8

PORT_CLOCKS := core_clk lane_fclk[0] lane_fclk[1] scan_clk

# Each step runs even after another has failed, and a step that cannot run
# counts as failed. The last line is the count of steps.
ci:
	@mkdir -p $(CI)
	@passed=0; failed=0; : > $(CI)/steps.txt; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        result=pass; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-14s %-5s %6d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI)/steps.txt; \
	done; \
	echo "==== summary"; cat $(CI)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	cd model && python3 -m unittest

# The lane front end bench on the patched RTL, which both levels are built
# from. On rtl/ as frozen (tests/lane_front/run.sh alone), the crossing code
# check fails in the pause, skip and reset sweeps.
lane-bench: eco-sources
	tests/lane_front/run.sh $(ECO_SRC)

# The bench runs on the top, so the partition is held to its design file
ci-function: eco-sources
	signoff run signoff/tdec_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI)/top_function -j $(SIGNOFF_CORES)
	test -s $(CI)/top_function/report.json
	signoff run signoff/tdec_port.toml --only $(CI_PORT_CHECKS) --out $(CI)/port_function -j $(SIGNOFF_CORES)
	test -s $(CI)/port_function/report.json

# The patched sources: the patched model's own tests, and the patched bench
# on the patched RTL, as the partition's configuration runs them
ci-eco: eco-sources
	cd $(ECO_SRC)/model && python3 -m unittest
	signoff run signoff/tdec_port.toml --only design,bench --out $(CI)/port_patched_function -j $(SIGNOFF_CORES)
	test -s $(CI)/port_patched_function/report.json

# The router's database opens in no other tool, so the last stage of the
# CI flow is written out as DEF and Verilog for the checks below.
$(CI)/tdec_port/gplace.def $(CI)/tdec_port/gplace.v &: $(PORT)/gplace.odb flow/export.tcl
	@mkdir -p $(@D)
	DATABASE=$(PORT)/gplace.odb DEF=$(CI)/tdec_port/gplace.def VERILOG=$(CI)/tdec_port/gplace.v \
	$(call layout,flow/export.tcl,$(CI)/tdec_port/export.log)

port-equivalence: $(CI)/tdec_port/gplace.v
	$(call equivalence,tdec_port,$(CI)/tdec_port/equivalence,$<,$(ECO_RTL),$(PORT_CLOCKS),$(PORT)/stages)

# The top's configuration reads every corner's view of the partition
ci-early: $(CI)/tdec_port/gplace.def $(TOP)/synth.v port-views
	signoff run signoff/tdec_port.toml --early $(CI)/tdec_port/gplace.def --out $(CI)/port_early -j $(SIGNOFF_CORES)
	test -s $(CI)/port_early/report.json
	signoff run signoff/tdec_top.toml --early $(TOP)/synth.v --out $(CI)/top_early -j $(SIGNOFF_CORES)
	test -s $(CI)/top_early/report.json

# Scan chains are not stitched before global placement
ci-floorplan: $(CI)/tdec_port/gplace.def
	LEVEL=tdec_port DEF=$< FLOORPLAN_REPORT=$(PORT)/reports/floorplan.txt CHAINS=0 \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI)/floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note) |FLOORPLAN' $(CI)/floorplan.log; exit $$status

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# The checks read the layout, netlists and parasitics that the last whole
# sign-off run of each level wrote. Each input can be pointed elsewhere.
# PARASITICS=placement estimates them from the placement instead, for the
# lane check on a layout that has not been through sign-off.
CHECKS       := $(BUILD)/checks
PORT_SIGNED  ?= $(BUILD)/signoff/tdec_port
TOP_SIGNED   ?= $(BUILD)/signoff/tdec_top
PORT_LAYOUT  ?= $(PORT_SIGNED)/layout/final.def
TOP_LAYOUT   ?= $(TOP_SIGNED)/layout/final.def
PORT_NETLIST ?= $(PORT_SIGNED)/layout/final.v
TOP_NETLIST  ?= $(TOP_SIGNED)/layout/final.v
PARASITICS   ?= extracted
CORNERS      := SS FF
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks check-floorplan check-lanes check-flat check-scan-enable check-vt check-scan check-reset \
        check-lane-buffers check-view-correlation

# $(call parasitics,SIGNED_FOLDER,CORNER)
parasitics = $(if $(filter placement,$(PARASITICS)),placement,$(1)/parasitics/$(2).spef)

# $(call partition_view,CORNER)
partition_view = $(PORT_VIEWS)/tdec_port_$(if $(filter SS,$(1)),slow,fast).lib

# $(call verdict,LOG,PATTERN) prints the log's verdict and figure lines and
# keeps the status of the command before it
verdict = status=$$?; grep -E '^(PASS|FAIL|note)  |^Error|$(2)' $(1); exit $$status

checks: check-floorplan check-lanes check-flat check-scan-enable check-vt check-scan check-reset \
        check-lane-buffers check-view-correlation

# Outline, utilization, pins, macros, chains and the M7 reserve of both
# final layouts
check-floorplan:
	@mkdir -p $(CHECKS)
	LEVEL=tdec_port DEF=$(PORT_LAYOUT) FLOORPLAN_REPORT=$(PORT)/reports/floorplan.txt CHAINS=1 FINAL=1 \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_port.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note) |FLOORPLAN' $(CHECKS)/floorplan_port.log; \
	LEVEL=tdec_top DEF=$(TOP_LAYOUT) BOX_LEF=$(PORT_VIEWS)/tdec_port.lef CHAINS=1 FINAL=1 \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_top.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|note) |FLOORPLAN' $(CHECKS)/floorplan_top.log; exit $$status

# Sign-off reads the partition as a timing view, so it cannot see the port
# buffer behind each abutted lane pin. This check stands in for it.
check-lane-buffers:
	python3 scripts/check_lane_buffers.py $(TOP_NETLIST) $(PORT_NETLIST)

# Lanes A and B are measured on the partition, and each of the sixteen adds
# its own top wire. The report names every file that it was taken from, and
# LANE_RUN, if given, names the run in the run table.
LANE_REPORT := $(CHECKS)/lanes/report.rst
LANE_RUN    ?=

check-lanes: $(foreach corner,$(CORNERS),$(CHECKS)/lanes/port_$(corner).txt $(CHECKS)/lanes/top_$(corner).txt)
	@rm -f $(LANE_REPORT)
	python3 scripts/lane_report.py --partition $(CHECKS)/lanes/port_*.txt --top $(CHECKS)/lanes/top_*.txt \
	    --input "partition layout=$(PORT_LAYOUT)" --input "partition constraints=$(PORT_SDC)" \
	    $(foreach corner,$(CORNERS),--input "partition parasitics $(corner)=$(call parasitics,$(PORT_SIGNED),$(corner))") \
	    --input "top layout=$(TOP_LAYOUT)" --input "partition abstract=$(PORT_VIEWS)/tdec_port.lef" \
	    $(foreach corner,$(CORNERS),--input "partition view $(corner)=$(call partition_view,$(corner))") \
	    $(foreach corner,$(CORNERS),--input "top parasitics $(corner)=$(call parasitics,$(TOP_SIGNED),$(corner))") \
	    --run "$(LANE_RUN)" --report $(LANE_REPORT)

$(CHECKS)/lanes/port_%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@CORNER=$* DATABASE=$(PORT_LAYOUT) SDC=$(PORT_SDC) SPEF=$(call parasitics,$(PORT_SIGNED),$*) FIGURES=$@ \
	$(call timer,scripts/lane_capture.tcl,$(@D)/port_$*.log); $(call verdict,$(@D)/port_$*.log,^lane )

$(CHECKS)/lanes/top_%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@CORNER=$* DATABASE=$(TOP_LAYOUT) BOX_LEF=$(PORT_VIEWS)/tdec_port.lef BOX_LIBERTY=$(call partition_view,$*) \
	SPEF=$(call parasitics,$(TOP_SIGNED),$*) FIGURES=$@ \
	$(call timer,scripts/lane_entry.tcl,$(@D)/top_$*.log); $(call verdict,$(@D)/top_$*.log,^lane )

# The top's hold cells by the endpoint class that they pad, with the slack
# that each endpoint would have without them and the clock arrivals at
# launch and capture. A report for the run records, not a check; it fails
# when its database or settings are missing. HOLD_PARASITICS=placement
# reads a placed stage on the placement's estimate.
HOLD_DATABASE   ?= $(TOP)/eco.odb
HOLD_PARASITICS ?= extracted

.PHONY: hold-report
hold-report:
	@mkdir -p $(CHECKS)/hold
	@SHIFT_SDC=$(TOP_SHIFT_SDC) $(TOP_ENV) DATABASE=$(HOLD_DATABASE) PARASITICS=$(HOLD_PARASITICS) \
	FIGURES=$(CHECKS)/hold/hold_cells.txt \
	$(call timer,scripts/hold_cells.tcl,$(CHECKS)/hold/hold_cells.log); \
	status=$$?; grep -E '^(FAIL|hold_cells)' $(CHECKS)/hold/hold_cells.log; exit $$status

# Clock trees across the hierarchy and flat slack, one session for each
# mode and corner (check-flat-func-SS and so on). Every session runs, and
# the target fails if any of them failed.
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),check-flat-$(mode)-$(corner)))

# $(call mode_sdc,MODE)
mode_sdc = $(if $(filter shift,$(1)),$(TOP_SHIFT_SDC),$(TOP_SDC))

# $(call flat_inputs,CORNER)
flat_inputs = TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) \
              TOP_SPEF=$(TOP_SIGNED)/parasitics/$(1).spef PORT_SPEF=$(PORT_SIGNED)/parasitics/$(1).spef

check-flat:
	@$(MAKE) --no-print-directory -k $(FLAT_SESSIONS)

check-flat-%: FORCE
	@mkdir -p $(CHECKS)/flat
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SDC=$(call mode_sdc,$(word 1,$(subst -, ,$*))) \
	$(call flat_inputs,$(word 2,$(subst -, ,$*))) JOINTS=$(CHECKS)/flat/$*_joints.spef \
	$(call timer,scripts/flat_timing.tcl,$(CHECKS)/flat/$*.log); \
	$(call verdict,$(CHECKS)/flat/$*.log,^(core_clk|scan_clk) )

# The latest arrival from scan_en and scan_mode at every load that they
# switch, with both pins timed as data in shift, one corner a session. A
# report for the integration notes, which fails only where a class of load
# is missing or a load has no arrival.
SCAN_ENABLE_SESSIONS := $(foreach corner,$(CORNERS),check-scan-enable-$(corner))

check-scan-enable:
	@$(MAKE) --no-print-directory -k $(SCAN_ENABLE_SESSIONS)

check-scan-enable-%: FORCE
	@mkdir -p $(CHECKS)/scan_enable
	@CORNER=$* SDC=$(TOP_SHIFT_SDC) $(call flat_inputs,$*) JOINTS=$(CHECKS)/scan_enable/$*_joints.spef \
	$(call timer,scripts/scan_enable.tcl,$(CHECKS)/scan_enable/$*.log); \
	$(call verdict,$(CHECKS)/scan_enable/$*.log,^(from|scan_en|scan_mode) )

# Every partition pin's slack as the top reads it through the partition's
# view, against flat timing on the netlists and parasitics that check-flat
# reads, in both modes at SS and FF. A table of each analysis is written
# first, one session each, and the last session compares them.
VIEW_CHECK  := $(CHECKS)/views
VIEW_TABLES := $(foreach corner,$(CORNERS),$(foreach mode,func shift,\
                   $(foreach analysis,view flat,$(VIEW_CHECK)/$(analysis)_$(mode)_$(corner).txt)))

check-view-correlation: $(VIEW_TABLES)
	@FOLDER=$(VIEW_CHECK) CORNERS="$(CORNERS)" \
	$(call timer,scripts/view_correlation.tcl,$(VIEW_CHECK)/correlation.log); \
	$(call verdict,$(VIEW_CHECK)/correlation.log,^worst )

# $(VIEW_CHECK)/ANALYSIS_MODE_CORNER.txt, one session each
view_part = $(word $(1),$(subst _, ,$(basename $(notdir $(2)))))
view_sdc  = $(if $(filter shift,$(1)),$(TOP_SHIFT_SDC),$(TOP_SDC))
view_port = $(if $(filter view,$(1)),PORT_VIEW=$(call partition_view,$(2)),\
                PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF=$(PORT_SIGNED)/parasitics/$(2).spef)

$(VIEW_CHECK)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@ANALYSIS=$(call view_part,1,$@) MODE=$(call view_part,2,$@) CORNER=$(call view_part,3,$@) \
	SDC=$(call view_sdc,$(call view_part,2,$@)) $(call view_port,$(call view_part,1,$@),$(call view_part,3,$@)) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SIGNED)/parasitics/$(call view_part,3,$@).spef FIGURES=$@ \
	$(call timer,scripts/pin_slack.tcl,$(@:.txt=.log)); $(call verdict,$(@:.txt=.log),^reference )

check-vt:
	@mkdir -p $(CHECKS)/vt
	@LEVEL=tdec_port DATABASE=$(PORT_LAYOUT) \
	$(call timer,scripts/vt_share.tcl,$(CHECKS)/vt/tdec_port.log); $(call verdict,$(CHECKS)/vt/tdec_port.log,^tdec_port )
	@LEVEL=tdec_top DATABASE=$(TOP_LAYOUT) BOX_LEF=$(PORT_VIEWS)/tdec_port.lef \
	$(call timer,scripts/vt_share.tcl,$(CHECKS)/vt/tdec_top.log); $(call verdict,$(CHECKS)/vt/tdec_top.log,^tdec_top )

# The kit's registers and latches update in zero time. In Verilator a flop
# whose clock passes more tree buffers than its neighbour's then takes the
# neighbour's new bit, so the run-time copies give each output 10 ps.
$(CHECKS)/cells/models.f: $(wildcard $(CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	@: > $@
	@for vt in R L SL; do \
	    for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	        copy=$(@D)/$${vt}_$$(basename $$model); \
	        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt}/g" -e 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' \
	            $$model > $$copy; \
	        echo $$copy >> $@; \
	    done; \
	done

SCAN_CHECK := $(CHECKS)/scan

check-scan: $(CHECKS)/cells/models.f
	@mkdir -p $(SCAN_CHECK)
	python3 scripts/scan_chains.py --top tdec_port --chains 2 --table $(SCAN_CHECK)/port_chains.txt $(PORT_NETLIST)
	python3 scripts/scan_chains.py --top tdec_top --chains 16 --table $(SCAN_CHECK)/top_chains.txt \
	    $(TOP_NETLIST) $(PORT_NETLIST)
	@cat $< > $(SCAN_CHECK)/port.f
	@echo $(PORT_NETLIST) tests/scan_shift_tb.sv | tr ' ' '\n' >> $(SCAN_CHECK)/port.f
	@$(call simulate,$(SCAN_CHECK)/port.f,scan_shift_tb,$(SCAN_CHECK)/port.log,+chains=$(SCAN_CHECK)/port_chains.txt); \
	$(call verdict,$(SCAN_CHECK)/port.log,^chain )
	@cat $< > $(SCAN_CHECK)/top.f
	@echo $(PORT_NETLIST) $(TOP_NETLIST) tb/models/fakeregfile_32x46.sv tb/models/fakeregfile_128x64.sv \
	    tests/scan_shift_tb.sv | tr ' ' '\n' >> $(SCAN_CHECK)/top.f
	@$(call simulate,$(SCAN_CHECK)/top.f,scan_shift_tb,$(SCAN_CHECK)/top.log,+define+SCAN_TOP +chains=$(SCAN_CHECK)/top_chains.txt); \
	$(call verdict,$(SCAN_CHECK)/top.log,^chain )

check-reset: $(ECO_RTL) tests/reset_x_tb.sv
	@mkdir -p $(CHECKS)/reset
	@echo $(ECO_RTL) $(wildcard tb/models/*.sv) tests/reset_x_tb.sv | tr ' ' '\n' > $(CHECKS)/reset/files.f
	@$(call simulate,$(CHECKS)/reset/files.f,reset_x_tb,$(CHECKS)/reset/sim.log); \
	$(call verdict,$(CHECKS)/reset/sim.log,unknown control output)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf $(PORT) $(TOP)
