Group output budgets in the top's repair
========================================

What failed
-----------

On match_resolve_17 flat timing met every group input budget but found one
output short (``budgets.rpt`` at func SS)::

    u_group1   scan_out[1]            max         667.2      666.8       -0.4      ...  FAIL

The top's repair holds the group inputs to their budgets
(``flow/match_resolve/budgets.tcl``), but nothing held the paths after a
group output: the view's clock-to-output arc gives the arrival that the
group's netlist has, which lies well before its budget, so the top's repair
may spend the share that the group's output delay leaves to the top.

Three ways to hold the outputs
------------------------------

Each was tried in an OpenROAD session on the top's database after the tree
(``4_1_cts.odb`` of the clean run of commit c95cb11 described below), with
the repair's SS and FF views and the placement estimate, at the group
outputs of that database:

- A path delay bound through each output pin, to the core clock. At
  register endpoints it moves the clock's own check by the period less the
  bound, as a small sta case showed, but at the top's output ports it drops
  the reference register's latency that their output delay counts from
  (455.8 ps at ``scan_out[1]``, measured with one bound of one period). The
  check that followed, which expected each pin's slack to move by exactly
  the bound's shift, took 2,162 of 2,432 bounds away again, and took each
  away in turn, so that every reading timed the whole design again: the
  tree stage of the first build with it had not passed that step after
  18 minutes and was stopped.
- An input delay on each output pin from the copy's clock pin, beside the
  view's own arc. It gave the same slack at ``record_valid[2]`` and
  ``record_action[83]`` as the third way, but 20.2 ps less at the fall of
  ``scan_out[1]`` of u_group1 into the port ``scan_out[3]`` (3.6 against
  23.8 ps).
- A larger late delay on the view's clock-to-output arc of each output, so
  that its arrival falls on the latest time that the budget lets the group
  give it: the copy's clock pin arrival plus the view's register latency
  plus the period, less the group's setup uncertainty (27 ps) and the
  output delay, plus a 2 ps margin. Every path behind the pin then keeps
  its own clock checks. The derates scale the added delay, so the stage
  sets it, reads the arrival, and sets it once more; the arrivals then lie
  within 0.1 ps of their targets, or the stage stops (FLW-0075). That took
  7 s on the whole top. This is what the flow now does.

The first build with the third way also held the outputs before the tree,
where the top's registers capture at the ideal edge while the view's arcs
carry the group's own latency. The detailed placement's repair then started
948.5 ps short and ended at -881.2 ps of setup (TNS -396,275 ps), and the
build was stopped. The outputs are now held only once the tree is built,
so the detailed placement is the same as before: its database came out
equal byte for byte to the clean run's.

Run
---

The top was built from synthesis to global route at 8 threads, at low
priority beside the clean run of commit c95cb11, on that run's group, whose
17 recorded sign-off figures equal those of table_group_13g in
runs/signoff.csv. The clean run's top, built without the output budgets,
serves as the comparison: its global route gives the figures of
match_resolve_17's (worst setup +22.6 ps, 4 func SS budget misses in the
flat estimate), as the same flow on the same group should.

The tree stage logged::

    budgets: 828 group inputs bound to their budgets less 15.0 ps, worst slack -66.0 ps at u_group1/rst_n
    budgets: 2432 clock-to-output arcs of the group outputs moved to their budgets with 2.0 ps of margin, worst slack -57.1 ps at u_group0/record_valid[2] rise

and the global route, before its repair::

    budgets: 828 group inputs bound to their budgets less 15.0 ps, worst slack 8.3 ps at u_group3/slot_flag[13]
    budgets: 2431 clock-to-output arcs of the group outputs moved to their budgets with 2.0 ps of margin, worst slack 23.3 ps at u_group0/record_valid[3] rise

=============================================== ===================== =====================
Figure at global route                          without (clean run)   match_resolve_18
=============================================== ===================== =====================
Setup before the route's repair                 +2.8 ps               +12.8 ps
Setup and hold after it (budgets held)          +22.6 ps, +15.1 ps    +23.3 ps, +15.1 ps
Cell area                                       68,644 um2            68,644 um2
Hold buffers at the tree, at global route       421, 3                421, 4
Flat estimate, func SS setup                    -12.5 ps              +2.0 ps
Flat estimate, func SS budget misses            4                     1
``record_valid`` spare at u_group0, u_group1    -0.3 to -6.3 ps       +22.9, +26.4 ps
``scan_in[0]`` spare at u_group2                -21.7 ps              -21.7 ps
Flat estimate, func FF budget misses            30                    30
=============================================== ===================== =====================

The flat estimate (``make flat-timing-estimate``) times both levels on the
placement estimates of their global routes, so its figures only rank the
two builds. Both have the same 30 misses at func FF, every one a ``-min``
budget of ``slot_index`` at u_group1 (up to -4.8 ps), which the final pair
of match_resolve_17 did not show. ``scan_in[0]`` of u_group2 misses by the
same 21.7 ps in both and is bound by the input budgets, which met it on the
final pair of match_resolve_17.

What is still open
------------------

The build went on through detailed routing and was stopped in the first
round of its routed repair, because it could not end within the session
and it slowed the clean run beside it. Whether the outputs' budgets also
hold after the routed repair, and so whether flat timing passes, is known
only once a final database of this flow exists, and the next clean
make signoff of this commit builds one.
