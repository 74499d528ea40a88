# ============================================================================
# port_eco.mk : metal-only ECO of the partition, release 1.2 (retired)
# ============================================================================
#
# The section of the Makefile that made P5e, R3-4 wired into P5's spare
# cells. The partition run P6 is synthesized from the patched RTL and no
# longer needs it, so the Makefile does not include it. It runs as the
# Makefile's section at commit 12e6029 (tag v1.3), with the scripts that
# this folder keeps at their paths of that commit (see README.rst here).

# ----------------------------------------------------------------------------
# Partition ECO
# ----------------------------------------------------------------------------

# R3-4 as a metal-only ECO of the final partition. The patched RTL is
# synthesized as the reference netlist, the new wrap predicate is mapped
# onto the kinds of spare cells that the partition carries, against the
# arrival times of its inputs in the start layout, and eco.tcl wires those
# spares into the routed database. Like top-eco, make it with
# -o on the final partition files, or their stamps may start the earlier
# stages again.
PORT_ECO       ?= $(BUILD)/tdec_port_eco
PORT_ECO_START ?= $(PORT)
ECO_CONE       := $(ECO_SRC)/rtl/tdec_pkg.sv eco/tdec_marker_wrap.sv

.PHONY: port-eco-synth port-eco-cone port-eco port-eco-gds port-eco-views port-eco-image port-eco-signoff \
        port-eco-spares-image

port-eco-synth: $(PORT_ECO)/synth.v
port-eco-cone:  $(PORT_ECO)/cone.v
port-eco:       $(PORT_ECO)/eco.odb $(PORT_ECO)/reports/start_paths.txt
port-eco-gds:   $(PORT_ECO)/eco.gds
port-eco-views: $(PORT_ECO)/tdec_port.lef $(foreach corner,slow typical fast,$(PORT_ECO)/tdec_port_$(corner).lib \
                    $(PORT_ECO)/tdec_port_$(corner)_clocks.txt)
port-eco-image: $(PORT_ECO)/eco.png

PORT_ECO_ENV := BUILD_DIR=$(PORT_ECO) SDC=$(PORT_SDC) SHIFT_SDC=$(PORT_SHIFT_SDC)

$(PORT_ECO)/synth.stamp: $(ECO_RTL) tools/synth.tcl $(PORT_SDC) FORCE
	$(stamp)

$(PORT_ECO)/synth.v: $(PORT_ECO)/synth.stamp
	$(call synthesize,tdec_port,$(PORT_ECO),$(PORT_SDC),$(ECO_RTL))

# Kinds of the gates of the lock's spare group in the start layout. Its
# ties and flops are left out, since the cone is a single predicate.
PORT_ECO_GROUP ?= spare_lock_

$(PORT_ECO)/spare_kinds.txt: $(PORT_ECO_START)/final.def FORCE
	@mkdir -p $(@D)/reports $(@D)/logs
	@awk -v group=$(PORT_ECO_GROUP) '/^COMPONENTS/,/^END COMPONENTS/ { \
	    if ($$1 == "-" && index($$2, group) == 1 && $$3 !~ /^(TIE|DFF|SDF)/) print $$3 }' $< \
	    | sort | uniq -c | awk '{ print $$2, $$1 }' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The start layout's access nets, the paths through them and the cone's
# constraints from their arrival times
$(PORT_ECO)/start.stamp: $(PORT_ECO_START)/final.def flow/tdec_port/eco_check.tcl $(COMMON) \
                         $(PORT_SDC) $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(PORT_ECO)/cone.sdc $(PORT_ECO)/reports/eco_access.txt $(PORT_ECO)/reports/start_paths.txt &: $(PORT_ECO)/start.stamp
	STAGE=start DEF=$(PORT_ECO_START)/final.def ACCESS=$(PORT_ECO)/reports/eco_access.txt \
	CONE_SDC=$(PORT_ECO)/cone.sdc $(PORT_ECO_ENV) \
	$(call layout,flow/tdec_port/eco_check.tcl,$(PORT_ECO)/logs/start_check.log)

# Seeds are drawn in turn until the cone fits the group
PORT_ECO_CONE_SEEDS ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

$(PORT_ECO)/cone.stamp: $(PORT_ECO)/spare_kinds.txt $(PORT_ECO)/cone.sdc $(ECO_CONE) tools/eco_cone.tcl FORCE
	@mkdir -p $(@D)/logs
	@echo "seeds $(PORT_ECO_CONE_SEEDS)" > $@.new
	@sha256sum $(filter-out FORCE,$^) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(PORT_ECO)/cone.v: $(PORT_ECO)/cone.stamp
	@rm -f $@
	@for seed in $(PORT_ECO_CONE_SEEDS); do \
	    if $(call synthesize_cone,$@,$(PORT_ECO)/spare_kinds.txt,$(PORT_ECO)/reports,$(PORT_ECO)/cone.sdc,$$seed,$(ECO_CONE)); \
	    then echo "cone: seed $$seed fits the spares"; break; fi; \
	    grep -h 'does not fit' $(PORT_ECO)/reports/cone_seed$$seed.log; \
	done; test -s $@

$(PORT_ECO)/eco.stamp: $(PORT_ECO_START)/final.odb $(PORT_ECO_START)/final.def $(PORT_ECO)/cone.v \
                       $(PORT_ECO)/spare_kinds.txt $(PORT_ECO)/reports/eco_access.txt $(COMMON) \
                       flow/tdec_port/eco.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(PORT_ECO)/eco.def $(PORT_ECO)/eco_patch.def &: $(PORT_ECO)/eco.stamp
	START_DIR=$(PORT_ECO_START) CONE=$(PORT_ECO)/cone.v KINDS=$(PORT_ECO)/spare_kinds.txt \
	ACCESS=$(PORT_ECO)/reports/eco_access.txt $(PORT_ECO_ENV) \
	$(call layout,flow/tdec_port/eco.tcl,$(PORT_ECO)/logs/eco.log)

# The ECO's database and netlist, its checks and the paths through the
# patch
$(PORT_ECO)/eco.odb $(PORT_ECO)/eco.v &: $(PORT_ECO)/eco.def flow/tdec_port/eco_check.tcl
	STAGE=eco DEF=$(PORT_ECO)/eco.def ACCESS=$(PORT_ECO)/reports/eco_access.txt $(PORT_ECO_ENV) \
	$(call layout,flow/tdec_port/eco_check.tcl,$(PORT_ECO)/logs/eco_check.log)

$(PORT_ECO)/eco.gds: $(PORT_ECO)/eco.def
	$(call stream,tdec_port,$(PORT_ECO)/eco.def,$@,$(PORT_ECO)/logs/gds.log)

# Sign-off's own extraction of the ECO partition, which its views are
# timed on, as for the base partition
PORT_ECO_EXTRACTION := $(PORT_ECO)/extraction
PORT_ECO_EXTRACTED  := $(foreach corner,SS TT FF,$(PORT_ECO_EXTRACTION)/parasitics/$(corner).spef)

$(PORT_ECO)/extraction.stamp: $(PORT_ECO)/eco.def signoff/tdec_port_eco.toml FORCE
	$(stamp)

$(PORT_ECO_EXTRACTED) &: $(PORT_ECO)/extraction.stamp
	signoff run signoff/tdec_port_eco.toml --only parasitics --out $(PORT_ECO_EXTRACTION) -j $(SIGNOFF_CORES) \
	    > $(PORT_ECO)/logs/extraction.log 2>&1
	@for spef in $(PORT_ECO_EXTRACTED); do test -s $$spef || { echo "FAIL  extraction missing: $$spef"; exit 1; }; done

$(PORT_ECO)/views.stamp: $(PORT_ECO)/eco.odb $(PORT_ECO_EXTRACTED) $(COMMON) flow/tdec_port/views.tcl $(PORT_SDC) \
                         $(PORT_SHIFT_SDC) FORCE
	$(stamp)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_views,$(PORT_ECO),$(PORT_ECO)/eco.odb,$(PORT_ECO_EXTRACTION),\
    $(PORT_ECO_ENV),$(corner))))

# The patch alone: the cells around the spares, with the changed nets only
$(PORT_ECO)/eco.png: $(PORT_ECO)/eco_patch.def flow/image.tcl
	DEF=$(PORT_ECO)/eco_patch.def IMAGE=$@ IMAGE_RESOLUTION=0.01 IMAGE_AREA="$$(cat $(PORT_ECO)/reports/eco_area.txt)" \
	$(call picture,flow/image.tcl,$(PORT_ECO)/logs/eco_image.log)

# The whole partition with its spare groups outlined and the spares that
# the ECO took filled in red
port-eco-spares-image: $(PORT_ECO)/spares.png

$(PORT_ECO)/spares.png: $(PORT_ECO)/eco.def $(PORT_ECO)/eco.stamp scripts/spares_picture.py
	python3 scripts/spares_picture.py --def $(PORT_ECO)/eco.def --lef $(GDS_LEFS) \
	    --used $(PORT_ECO)/reports/eco_spares.txt --image $@ > $(PORT_ECO)/logs/spares_image.log 2>&1

# The whole sign-off of the ECO partition
port-eco-signoff: $(PORT_ECO)/synth.v $(PORT_ECO)/eco.def $(PORT_ECO)/eco.gds port-eco-views
	signoff run signoff/tdec_port_eco.toml $(SIGNOFF_FLAGS)

