# ============================================================================
# eco_cone.mk : synthesis call of the partition ECO's cone (retired)
# ============================================================================
#
# The macro that tools.mk held at commit 12e6029 (tag v1.3) for release 1.2's
# metal-only ECO of the partition, whose section of the Makefile is kept in
# retired/port_eco.mk. Nothing includes this file now.

# $(call synthesize_cone,NETLIST,KINDS,REPORTS,SDC,SEED,SOURCES) maps an
# ECO cone onto the spare cells listed as kind and count in KINDS, against
# the port timing of SDC, and fails where the cone does not fit them
synthesize_cone = gatesyn tools/eco_cone.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(3)/cone_seed$(5).log 2>&1
