Design review
=============

The plan was reviewed before design work by reading it against the
requirements, hunting three kinds of failure: ordinary operation, limits,
errors and mode changes, and budgets. A second reading of the plan added the
cases R8 to R10, and the reset handshake analysis during the interface
specification added R11. A review of the changes that the first full pass
brought to the plan (the SRAM clock gate, the grid and the clock reference of
the two levels) added R12 to R14, and a review of the reset bounds with a
metastable synchronizer added R16. Each finding below was worked through as a concrete
case, and the plan was fixed without easing a requirement. The last column
names the test or run that covers it. Where that test has not yet passed, the
open item is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Table 0 hits macro 0 every cycle while a write to macro 0 is pending.
       With one set of access registers per group, a write to macro 2 is
       refused and never uses its own table's idle cycles, and data written
       for the next access overwrites the pending word.
     - Access registers (row, data, command, busy) for each macro. Only a
       write to a busy macro's own access registers is refused, with PSLVERR
       and no change.
     - Testbench run ``test=access``: sustained hits on one macro while the
       other macros are written and read, and a write to the busy macro's
       registers answered with PSLVERR. Passes.
   * - R2
     - Medium
     - Spine registers clocked about 280 ps after the block pin and group
       registers about 560 ps after it. Hold at FF misses by 110 to 130 ps on
       every slot and configuration bit, and the stage 9 to 10 setup path
       loses the same amount.
     - 280 ps is only the share from the block pin to the group pins. The
       spine's own registers are balanced to the groups' total arrival within
       30 ps, and every sink stays under 600 ps.
     - Flat timing script at SS and FF after the first clock trees (not yet
       run).
   * - R3
     - High
     - A sensor reset alone while a sample is in flight. The pclk side reports
       the cleared code 0 as a valid reading, and a toggle mismatch turns the
       sensor back on after the reset.
     - Four-phase handshakes in both directions, sample data held without
       reset so that only a real sample can be captured, sensor register
       accesses answered with PSLVERR during the sensor reset, and the pclk
       copy of the controls cleared by it.
     - Testbench runs ``test=sensor_reset`` and ``test=apb_reset``: each
       reset alone mid-conversion, with an access in the first cycle after it
       ends. Pass.
   * - R4
     - Medium
     - Two sensor control writes 20 ns apart (channel 1, then 6). The
       sens_clk side can capture a torn channel (7), and samples tear the same
       way in the other direction.
     - Each word is held until it is acknowledged. A control write waits with
       PREADY low while the previous update is unacknowledged.
     - Testbench run ``test=sensor``: back-to-back control writes over a
       sweep of pclk to sens_clk phase. Passes.
   * - R5
     - High
     - A table's configuration bank is clock-gated by its write decode. No
       write occurs during a core reset, so the gate stays closed and the
       synchronous reset never loads. The table stays enabled after reset.
     - The gate enable of every register bank that has a reset value is ORed
       with the domain's synchronized reset.
     - Testbench run ``test=core_reset`` (core reset with tables enabled) and
       the four-state reset simulation (``make four-state``), which fails on
       a copy of the RTL with the reset term removed from one gate enable.
       Both pass.
   * - R6
     - High
     - A core reset of 5 to 15 ns while the request of an APB write is high.
       The clk side leaves reset, sees the request still high and performs the
       write with cleared data, while APB may get OKAY or PSLVERR.
     - Minimum reset width of four cycles of the domain's own clock. A request
       that is high when the clk side leaves reset is answered with PSLVERR and
       not performed.
     - Testbench run ``test=core_reset``: minimum-width core reset pulses at
       several phases during an APB write and an indirection command. Passes.
   * - R7
     - Medium
     - The platform's SRAM view charges 1.345 pJ on every clock edge whatever
       the chip enable, about 3.2 mW per macro at 1.125 GHz with leakage, not
       the specification's 2.0 mW. Adding 2.0 mW on top would count 5.2 mW.
     - Both grids are sized for 3.2 mW per macro and no extra macro power is
       added in the sign-off configuration, which is conservative against
       2.0 mW.
     - IR drop runs at both levels (not yet run).
   * - R8
     - High
     - A core reset of about 7 clk cycles seen late by pclk. The pclk side
       raises a write request just after the clk side has left reset and seen
       the request low, so the clk side performs the write. The pclk side then
       sees the reset, answers PSLVERR and drops the request, although a table
       may now be enabled. A 4-cycle reset can be missed by pclk altogether.
     - The pclk side withdraws a raised request only in an APB reset that
       meets a core reset, within the margins between the two resets, and
       every other raised request gets exactly one acknowledge from the clk
       side. PSLVERR without a request is given only for a transfer that
       starts while pclk sees the reset, or that meets a request cut by an
       APB reset (R15). A missed reset is then harmless, because the clk side
       answers every request that was high when it left reset with PSLVERR
       and performs every later one.
     - Testbench run ``test=core_reset``: a 7-cycle core reset with a write
       raised just after it ends. Passes.
   * - R9
     - High
     - The sensor runs on channel 0 with a sample waiting in the crossing. A
       write selects channel 1 and the next read returns a valid channel 0
       code. The waiting sample arrives later and is also marked valid, so
       software takes one channel's code for another's.
     - The channel in use travels with each code in the same handshake word
       and is returned in ``SENS_DATA``. A control write clears VALID.
     - Testbench run ``test=sensor``: a channel change followed by reads.
       This run found samples tagged with the new channel, so the sample now
       carries the channel that the monitor converted. Passes.
   * - R10
     - Medium
     - An APB reset alone while the sensor runs on channel 5. The pclk
       registers return to off and channel 0, but the monitor keeps running
       on channel 5, so the read-back disagrees with the sensor.
     - The sens_clk side turns the monitor off, selects channel 0 and drops
       any waiting sample when it sees the synchronized APB reset.
     - Testbench run ``test=apb_reset``: APB reset alone with the sensor on.
       Passes.
   * - R11
     - Medium
     - A reset flag that the clk side holds until pclk acknowledges it, with a
       level acknowledge. A second core reset arriving before pclk has lowered
       its acknowledge finds a stale high acknowledge, clears the flag at once
       and lets a request that pclk later answers with PSLVERR be performed.
     - No reset flag handshake. The rule of R8 (a request is withdrawn only
       in an APB reset that meets a core reset, and every other request gets
       one acknowledge) gives a consistent response without one.
     - Testbench run ``test=core_reset``: back-to-back minimum-width core
       resets during APB writes. Passes.
   * - R12
     - High
     - The worst drop of run table_group_10 (4.9 mV, 0.70%) sits at a clock
       entry buffer 0.81 um inside the spine edge, beside the clock pin. A
       pin-access strip without via stacks would make the rails under the
       clock entry buffers, port registers and input hold buffers run the
       width of the strip to a strap, about six times the run that the 2.7 um
       pitch allows, at the node that already misses 0.5%.
     - No via-free strip. The strap density stays or grows where the drop map
       puts the current, and the crowding at the pin patch is removed by
       fewer hold buffers (R13). The drop is estimated on each new grid at
       global route, before detailed routing.
     - ``make table_group-grid-drop`` on the global route of each rebuild,
       recorded in runs/ (table_group_13), and the group's sign-off IR.
   * - R13
     - Medium
     - The group's budgets count from its mean port-register arrival, 272.5 ps
       after its pin in the routed repair of table_group_12c, while the top
       balances its registers to the group pin plus the view's register
       latency (224.3 + 188.6 ps in match_resolve_12). The slot registers
       would then clock about 85 ps before the group's port registers, and a
       positive input -min would be optimistic.
     - Measured first. The group's own SDC drives its clock port from a
       BUFx2, which adds 62 ps at SS (27 ps at FF) to every register's
       arrival on the clock tree of table_group_13a, and the view is written
       without that driver, so the two
       figures differ by the driver and the levels share one reference. At FF
       on match_resolve_12 the earliest slot or configuration bit reaches a
       group 13.6 to 27.9 ps before the group's reference, so the input -min
       stays 0 and the top's hold repair covers the difference through the
       view's hold arcs.
     - Flat timing at SS and FF on the final pair: level skew between spine
       and group registers, and hold on the slot and configuration paths.
       Hold buffers by class at each rebuild (runs table_group_13).
   * - R14
     - Medium
     - Bus exclusivity limits valid records per bus, not reads of one macro.
       Table 0 alone on macro 0, hitting every cycle, keeps its gate open
       every cycle (3.18 mW). A group whose four tables sit on four buses
       reads all four macros every cycle, 12.7 mW in one group's grid, and the
       gate meets 2.0 mW only below about 61% duty.
     - SRAM power is judged on the sustained workload, the source of activity
       for power. The specification states the worst legal case and the bound
       on the average. The grid is not thinned on the strength of the gate,
       and the group's grid meets its IR share with all four macros read in
       every cycle.
     - check_targets on the group sign-off's SRAM instances, and a sign-off IR
       run of the group on a bench run that reads its four macros in every
       cycle.
   * - R15
     - High
     - clk at 20 ns, and an APB reset one pclk cycle after a core write's
       request rises. The slave drops the request and its pin registers load
       the address and data that the bus carries in reset, while the clk side
       loads the held word up to three of its cycles after the request rose.
       It performs a write that the master never started, and the cut
       write's acknowledge answers the next read.
     - A raised request stays up through an APB reset until its acknowledge,
       with the pin registers held. Only a request launched since the APB
       reset completes a transfer, and every transfer that meets a cut
       request is refused with PSLVERR. The request is dropped only while the
       slave also sees the core reset, with margins between the two resets.
       A new request rises only after the previous acknowledge is seen low.
     - Testbench run ``test=slow_apb_reset`` at clk 20 ns (signed off), and at
       40 ns and 889 ps by hand: cuts at 120 offsets, joint resets, a held
       core reset, clk stopped, and APB resets while a completed write's
       handshake returns to idle. Run ``test=apb_reset``: the first transfer
       after a minimum APB reset at 889 ps. Passes.
   * - R16
     - Medium
     - A reset input changes inside the setup and hold window of its
       synchronizer's first flip-flop, which settles to the old value, so the
       change passes at the third edge. After a core reset of the minimum
       width the result fields clear one edge after ``rst_n`` rises, and
       transfers that start 3 pclk cycles after ``sens_rst_n`` falls can still
       complete normally, although the reset bounds promised otherwise.
     - Every reset bound counts each synchronizer on its path as 3 cycles:
       ``result_valid`` low from the fourth clk edge after ``rst_n`` falls and
       the fields from the fifth, refusals from 3 clk plus 2 pclk cycles after
       ``rst_n`` falls and from 3 sens_clk plus 2 pclk cycles after
       ``sens_rst_n`` falls, and a ``SENS_CTRL`` write accepted before that is
       cleared, so it must be rewritten after every sensor reset. No logic
       changes.
     - ``make metastability``: every testbench run on four seeds with a
       synchronizer model that passes a change at its second or, at random,
       its third edge, and windows from these counts. Passes (52 of 52). Its
       planted fault, a core acknowledge sent as a pulse, passes the main
       testbench and fails this check.
