.. ============================================================================
.. views_shift_arcs.rst : partition views with the arcs of both modes
.. ============================================================================

===========================================
Partition views with the arcs of both modes
===========================================

1 Change
========

Sign-off takes one timing view of the partition per corner for both modes.
Release 1.2 wrote each view from a session with the partition's functional
constraints, so the view held no ``scan_clk`` arc and the top's sign-off
timed no partition pin in shift. Each corner's view is now merged from two
models of the final partition, written one mode and one corner a session on
sign-off's extraction, with the partition's own constraints of that mode
(``set_driving_cell`` left out as before). ``scripts/merge_views.py`` keeps
every timing group of both models and the func model's cell and pin
attributes, makes ``scan_clk`` a clock pin with its shift clock tree paths,
and fails on a pin of one model alone, on differing pin attributes, on a
group of the same related pin, type and sense whose tables differ, and on
text that it cannot parse. It was seen to fail on each: a shift model
without ``cnt_sel``, one changed table value, a changed capacitance on
``map_ready``, a truncated file and a missing semicolon.

Each view session also writes the partition's clock arrivals at its
registers, from which the top's ``scan_clk`` tree takes the mean behind each
partition pin (specification, section 9.3).

2 Arcs
======

The timing groups of P5e's views are counted in the following table by pin
class and related clock. All three corners and the base partition P5 give
the same counts.

=========  ===================================  =====  =====  ======
Class      Related clock                        func   shift  view
=========  ===================================  =====  =====  ======
clock      core_clk, each lane_fclk             4      0      4
clock      scan_clk                             0      4      4
context    core_clk / scan_clk                  366    366    732
lanes      lane_fclk[0], lane_fclk[1] /         1056   1056   2112
           scan_clk
mapper     core_clk / scan_clk                  1078   1078   2156
reset      core_clk and the lane clocks /       5      6      11
           scan_clk
scan       core_clk / scan_clk                  8      8      16
settings   core_clk / scan_clk                  76     76     152
status     core_clk / scan_clk                  16     16     32
sweep      core_clk / scan_clk                  90     90     180
total                                           2707   2700   5407
=========  ===================================  =====  =====  ======

The func model is byte for byte release 1.2's view. In func, ``rst_n`` has a
single check on ``core_clk``, the synchronizer's recovery, and no arc through
the reset bypass, which the partition's own sign-off times as a path end
with no clock. The shift model holds the D-input checks that the partition's
shift constraints time, ``rst_n`` and the lane data among them. Every port
pin's setup, hold and output arcs were compared with the partition's own
sign-off in both modes at SS, TT and FF: func matches at all 1,351 pins, and
in shift three pins (``cnt_sel``, ``pcfg_ready``, ``pcfg_wr_valid``) carry a
setup check that sign-off's list does not show, because it keeps only each
end's worst path (about +6.7 ns). That comparison was a one-off script and
is not committed.

3 Mode selection at the top
===========================

The top's func constraints hold ``scan_clk`` low and its shift constraints
hold ``core_clk`` and every ``lane_fclk`` low, so each mode times the arcs of
its own clocks alone. On R33 with P5e's views the partition-pin checks are
counted in the following table.

=====  ======  ================================================  ================
Mode   Corner  Checks at partition pins, setup / hold            Worst hold
=====  ======  ================================================  ================
func   SS      core_clk 1112 / 1104, each lane clock 265 / 264   +84.5 ps
func   FF      core_clk 1112 / 1104, each lane clock 265 / 264   +22.3 ps
shift  SS      scan_clk 5352 / 5352                              +24.2 ps
shift  FF      scan_clk 5352 / 5352                              +5.9 ps
=====  ======  ================================================  ================

The router's check_setup lists the eight partition clock pins that a mode
holds low as unclocked, and the 5,352 partition input pins whose other
mode's checks have a held clock as unconstrained, in each mode. The timer of
the open tools gives the same counts. Sign-off's own clock and constraint
checks on R33 are given in section 5. Without the case analysis on
``scan_clk`` in func, the 24 reset pins of the partitions became clockless
ends of the reset bound, at -21.8 ps at SS. Held low, the func figures read
about 1.3 ps kinder than release 1.2's, because ``scan_clk`` no longer loads
the root muxes' select paths.

4 Views against flat timing
===========================

``make check-view-correlation`` compared every partition pin in both modes at
SS and FF. On release 1.2's top with the new views the mechanism worked, and
the register to register classes (context, sweep, status) agreed with flat
timing within 0.4 ps in shift. The port classes read 149 to 245 ps kinder,
because the top's reference register was clocked 235 ps (SS) and 149 ps
(FF) after flat timing's.

On R33 the check gives the worst figures listed in the following table, in
ps, a positive figure being a view kinder than flat timing.

=========  =======================  =======================
Class      func, SS / FF            shift, SS / FF
=========  =======================  =======================
lanes      hold +8.2 / within 5     setup +24.4 / hold +24.6
mapper     within 5 / setup +11.8,  hold +28.5 / hold +19.4
           hold +12.6
context    within 5                 within 5
sweep      within 5                 within 5
settings   within 5                 hold +5.1 / within 5
status     within 5                 within 5
scan       within 5 / setup +11.6   hold +27.0 / within 5
reset      setup +178.6 / +102.7    setup +27.0 / hold +18.9
=========  =======================  =======================

Every func figure reads no worse than release 1.2's (map_ready hold 16.0,
map_data setup 15.6 and scan_out setup 15.4 ps at FF, lane hold 9.5 ps and
pcfg_ready hold 5.7 ps at SS). The shift port classes differ by about the
distance between the two references, since the top's shift budgets count
from the mean of its own registers, 24.8 ps before the block's mean at SS
and 20.2 ps after it at FF. Each class stands in ``signoff/pending`` with
its cause, and flat timing is the figure.

5 Sign-off and hand-off
=======================

The whole sign-off of R33 on these views, with ``--record``, passed its
clock, constraint, SDC and exception checks (10, 19, 36 and 3 items) and
read setup +30.2 ps and hold +5.5 ps over both modes, so sign-off's own
checks find neither a partition clock pin without a clock nor an end left
unconstrained. Its exception count rose from 9 to 10 with the case analysis
on ``scan_clk`` in func. The hand-off copies the merged views as the
partition's Liberty, and its read-back timed the partition pins of R33 in
both modes.

6 Unchecked
===========

* The typical views were written and merged but compared with nothing.
* The merge matches a timing group on every attribute, so two groups that
  differ only in ``sdf_cond`` would both be kept and not reported.
* The views grew from 3.7 MB to 6.8 MB, with 1,700 to 2,050 table templates
  added by the merge.
