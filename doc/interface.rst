Match resolve interface
=======================

This document specifies what you see at the ports and registers of
``match_resolve`` and of its partition ``table_group``. It is written so that
the block can be verified from it alone. Sizes are given for the planned
configuration of four tables per group (16 tables, 8 result buses). Where a
number follows from ``TABLES_PER_GROUP``, the formula is given as well.

Terms
-----

A *lookup* is the resolution of one hit vector for one table. The clk edge at
which ``hit_flag`` and ``hit_index`` are sampled is called edge *n* of that
lookup. *Sampled high at edge k* means the value seen by a register clocked at
edge k.

Top-level ports
---------------

``B`` is the number of result buses (``NUM_BUSES`` = 8) and ``C`` the number of
scan chains (``SCAN_CHAINS`` = 12).

============================ ===== ======= =============================================
Port                         Dir   Width   Description
============================ ===== ======= =============================================
``clk``                      in    1       Core clock, 889 ps, slower or stopped in bring-up
``rst_n``                    in    1       Core reset, active low, asynchronous to every clock
``hit_flag``                 in    16      Hit flag of TCAM block b in bit b
``hit_index``                in    144     Index of block b in bits ``9b+8:9b``
``result_valid``             out   B       Bus b carries a record
``result_action``            out   21B     Action-data address, bus b in ``21b+20:21b``
``result_instr``             out   8B      Instruction address
``result_meter``             out   14B     Meter pointer
``result_stateful``          out   14B     Stateful pointer
``result_next``              out   9B      Next table
``pclk``                     in    1       APB clock, 10 ns
``presetn``                  in    1       APB reset, active low, falls on a pclk edge or while ``apb_psel`` is low
``apb_paddr``                in    16      Byte address
``apb_psel``                 in    1       APB3 select
``apb_penable``              in    1       APB3 enable
``apb_pwrite``               in    1       APB3 write
``apb_pwdata``               in    32      Write data
``apb_prdata``               out   32      Read data
``apb_pready``               out   1       Transfer done
``apb_pslverr``              out   1       Transfer error
``sens_clk``                 in    1       Sensor reference clock, 10 ns
``sens_rst_n``               in    1       Sensor reset, active low
``scan_en``                  in    1       Scan shift enable
``test_mode``                in    1       Test mode, bypasses reset synchronizers
``scan_in``                  in    C       Scan chain inputs
``scan_out``                 out   C       Scan chain outputs
============================ ===== ======= =============================================

Every output is driven by a register, and every input except the clocks,
resets and scan controls is sampled by a register without logic in between.

Scan chains 2g and 2g+1 run through group g. Chains 8 and 9 hold the spine's
clk registers, chain 10 the pclk registers and chain 11 the sens_clk
registers. In functional mode ``scan_en`` and ``test_mode`` must be 0, and
``scan_out`` has no meaning.

Lookups
-------

Slot crossbar
~~~~~~~~~~~~~

The 16 TCAM blocks are placed on 16 slots. Slot s takes block
``SLOT_MAP[s]``, so that the slot flag of s is ``hit_flag[SLOT_MAP[s]]`` and
its index is the 9-bit index of that block. One block may feed several slots.

Resolution
~~~~~~~~~~

Table t owns the slots ``FIRST`` to ``LAST`` of its ``TABLE_SLOTS`` register,
both included. When ``FIRST`` is greater than ``LAST`` the table owns no slot
and never hits. The slot requests of the table are the slot flags within its
range. If no request is set, the lookup is a *miss*. Otherwise the winner is
the lowest-numbered requesting slot w, and the hit address is::

    a = {rank[3:0], index[8:0]},  rank = w - FIRST

Slot ranges of different tables may overlap. Each table resolves its own range
independently, so a slot in two ranges serves both tables in the same cycle.

Indirection address
~~~~~~~~~~~~~~~~~~~

The entry size of the table (``SIZE`` in ``TABLE_CTRL``) selects k address bits
of sub-word select:

=========== ============ ======= ===================
``SIZE``    Entry bits   k       Entries per word
=========== ============ ======= ===================
0           8            4       16
1           16           3       8
2           32           2       4
3           64           1       2
=========== ============ ======= ===================

The word address is ``w = a >> k`` (12 bits, upper bits zero) and the sub-word
is ``a[k-1:0]``. The macro is ``m = MACRO_BASE + w[11:8]``, computed without
wrap-around, and the row is ``w[7:0]``. Entry i of a word occupies bits
``i*E+E-1 : i*E`` of the 128-bit word, with E the entry size.

The lookup is *in range* when m is below 4 and ``MACRO_OWNER[m]`` is enabled
and names table t. A lookup of an enabled table that hits and is out of range
sets the table's ``RANGE_ERROR`` flag at edge n+4 and gives an invalid record.

Extraction
~~~~~~~~~~

The selected entry is zero-extended to 64 bits (X). Each of the five fields f
has an offset o (0 to 63), a length l (0 to 31) and a base, and its value is::

    field = (((X >> o) & ((1 << l) - 1)) + base) mod 2^W

with W the field's width. A length of W or more therefore keeps all W bits, and
a length of 0 gives the base.

=============== ======= ======= =============================
Field f         Index   Width   Output port
=============== ======= ======= =============================
Action-data     0       21      ``result_action``
Instruction     1       8       ``result_instr``
Meter           2       14      ``result_meter``
Stateful        3       14      ``result_stateful``
Next table      4       9       ``result_next``
=============== ======= ======= =============================

Record
~~~~~~

The record of a lookup is valid when the table was enabled at stage 4 of the
lookup, the lookup hit, and it was in range. An invalid record has every field
zero.

Merge onto result buses
~~~~~~~~~~~~~~~~~~~~~~~

Table t drives bus ``TABLE_BUS[t].BUS`` when ``TABLE_BUS[t].EN`` is set. A bus
number of ``NUM_BUSES`` or more drives no bus. In each cycle a bus carries the
valid record of the table mapped to it. If no mapped table has a valid record,
``result_valid[b]`` is low and every field of bus b is zero. If two or more
mapped tables have valid records in the same cycle, the bus carries the
bitwise OR of their records and bit b of ``BUS_COLLISION`` is set at edge n+9,
together with the result registers. The
configuration is expected to make tables that share a bus exclusive, so a
collision indicates a configuration fault, and you must discard the records
of a bus whose collision flag is set.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Every table accepts one hit vector on every clk edge, and nothing stalls. The
record of the lookup sampled at edge n is driven on the result ports from edge
n+9 until edge n+10, so the action unit samples it at edge n+10. The latency is
exactly 10 cycles.

A register written at clk edge e holds its new value after e, so a lookup
that reads it at edge e sees the old value. A lookup in flight reads each
register at the stage that uses it:

============================= ==============================================
Register                      Read by the lookup at
============================= ==============================================
``SLOT_MAP``                  edge n+1
``TABLE_CTRL.EN``             edge n+3 (stage 4), once per lookup
``TABLE_SLOTS``               edge n+3
``TABLE_CTRL.SIZE``           edges n+4 and n+7
``TABLE_CTRL.MACRO_BASE``     edge n+4
``MACRO_OWNER``               edge n+4
``FIELD_POS``, ``FIELD_BASE`` edge n+8
``TABLE_BUS``                 edge n+9
============================= ==============================================

You must change a table's registers only while the table is disabled, and you
must not change ``SLOT_MAP`` or ``MACRO_OWNER`` while a table that uses them is
enabled. A lookup that meets such a change may give either the old or the new
outcome in each field, except that a change of ``SIZE`` between edges n+4 and
n+7 takes the word by the old size and the entry within it by the new one.
Disabling a table makes every lookup whose stage 4 comes after the write
invalid. Lookups that have passed stage 4 complete with the registers that
they read at the edges of this table, so you must change a disabled table's
other registers no earlier than 6 clk cycles after the write that disabled
it. A single ``TABLE_CTRL`` write that clears EN and changes ``SIZE`` breaks
this rule.

APB
---

The slave follows APB3 with 32-bit data. ``apb_paddr[1:0]`` is ignored.
``apb_pready`` is low in the first access cycle, so every transfer has at least
one wait state. ``apb_pslverr`` and ``apb_prdata`` are meaningful only in the
cycle in which ``apb_pready`` is high, and are zero otherwise. A read that
completes with ``apb_pslverr`` returns zero.

A sensor register transfer, or one to an unmapped region, completes in the
second access cycle, unless it waits as described under Sensor or APB reset.
A core register transfer is carried to the clk domain by a four-phase
handshake. Its request rises at the end of the first
access cycle, and the transfer completes at most 5 pclk cycles plus 7 clk
cycles after that. The slave raises a request only after it has seen the
acknowledge of the previous one low, and the handshake returns to idle at
most 3 pclk cycles plus 4 clk cycles after a core transfer completes. A core
transfer that starts earlier waits for that. At 889 ps the longest core
transfer of the testbench took 7 pclk cycles, setup phase included (run
``test=apb_reset``), and at 20 ns 25 cycles (run ``test=slow_apb_reset``). The
order of effects is the order of the transfers, because one transfer completes
before the next one starts.

The bound of 5 pclk cycles plus 7 clk cycles for a group register transfer is
made up of these stages, with each synchronizer allowed 3 cycles of its clock
as described at the start of Resets.

=============================================== ======= ======
Stage                                           Clock   Cycles
=============================================== ======= ======
Request synchronizer, two flip-flops            clk     3
``cfg_req`` register of the clk side            clk     1
Request register at the group pin               clk     1
``cfg_ack`` register of the group               clk     1
Acknowledge register of the clk side            clk     1
Acknowledge synchronizer, two flip-flops        pclk    3
``apb_pready`` register                         pclk    1
Edge at which the master samples ``apb_pready`` pclk    1
=============================================== ======= ======

A spine register is accessed at the first clk edge after the request
synchronizer, and its acknowledge comes 3 clk cycles earlier. Without
metastability each synchronizer passes a change at its second edge, and in
simulation the acknowledge of a group transfer rises at the sixth clk edge
after the request rises.

clk must not stop while a core register transfer is under way, or before its
handshake has returned to idle, because the transfer and the next core
transfer wait for clk with ``apb_pready`` low.

Register map
------------

``apb_paddr[15:12]`` selects a region. In every register, unlisted bits read
as zero and ignore writes, and a flag of a W1C register that is set by
hardware in the cycle in which software clears it stays set.

========== ============ ===================================================
Region     Domain       Contents
========== ============ ===================================================
0x0        clk          Spine registers
0x1 - 0x4  clk          Group 0 to 3, word address ``apb_paddr[11:2]``
0x8        pclk         Sensor registers
others     none         Unmapped
========== ============ ===================================================

Spine registers
~~~~~~~~~~~~~~~

================== ========== ====== ===================================================
Register           Address    Access Fields (reset value)
================== ========== ====== ===================================================
``BLOCK_ID``       0x0000     RO     ``[31:16]`` 0x4D52, ``[15:8]`` NUM_BUSES, ``[7:0]`` TABLES_PER_GROUP
``BUS_COLLISION``  0x0004     W1C    ``[B-1:0]`` sticky collision flag of each bus (0)
``SLOT_MAP0``      0x0010     RW     ``[4s+3:4s]`` block of slot s, s = 0 to 7 (0x76543210)
``SLOT_MAP1``      0x0014     RW     ``[4s+3:4s]`` block of slot s+8 (0xFEDCBA98)
``TABLE_BUS[t]``   0x0040+4t  RW     ``[8]`` EN (0), ``[3:0]`` BUS (0), t = 0 to 15
================== ========== ====== ===================================================

Group registers
~~~~~~~~~~~~~~~

Addresses are offsets from the group's region base (0x1000 for group 0, up to
0x4000 for group 3). Table t of group g is table ``g * TABLES_PER_GROUP + t``
at the top. Macro m of group g is used only by tables of group g.

======================= =================== ====== ============================================
Register                Offset              Access Fields (reset value)
======================= =================== ====== ============================================
``TABLE_CTRL[t]``       0x080t + 0x000      RW     ``[9:8]`` MACRO_BASE (0), ``[5:4]`` SIZE (0), ``[0]`` EN (0)
``TABLE_SLOTS[t]``      0x080t + 0x004      RW     ``[11:8]`` LAST (0), ``[3:0]`` FIRST (0)
``TABLE_STATUS[t]``     0x080t + 0x008      W1C    ``[0]`` RANGE_ERROR (0)
``FIELD_POS[t][f]``     0x080t + 0x010 + 4f RW     ``[12:8]`` LENGTH (0), ``[5:0]`` OFFSET (0)
``FIELD_BASE[t][f]``    0x080t + 0x030 + 4f RW     ``[W-1:0]`` BASE (0)
``MACRO_OWNER[m]``      0x400 + 0x20m       RW     ``[8]`` EN (0), ``[2:0]`` TABLE (0)
``ACC_ROW[m]``          0x404 + 0x20m       RW     ``[7:0]`` ROW (0)
``ACC_CMD[m]``          0x408 + 0x20m       RW     ``[31]`` BUSY (RO, 0), ``[0]`` WRITE (0)
``ACC_DATA[m][i]``      0x410 + 0x20m + 4i  RW     Word bits ``[32i+31:32i]``, i = 0 to 3 (no reset)
======================= =================== ====== ============================================

The offset of table t is ``0x080 * t``, so up to eight tables fit below 0x400.
t runs to ``TABLES_PER_GROUP - 1``, and f runs from 0 to 4 in the field order
above. ``MACRO_OWNER.TABLE`` is the group-local table number. ``ACC_DATA``
has no reset value and keeps its content through every reset.

Sensor registers
~~~~~~~~~~~~~~~~

=============== ========== ====== =====================================================
Register        Address    Access Fields (reset value)
=============== ========== ====== =====================================================
``SENS_CTRL``   0x8000     RW     ``[6:4]`` CHANNEL (0), ``[0]`` EN (0)
``SENS_DATA``   0x8004     RO     ``[31]`` VALID (0), ``[18:16]`` CHANNEL (0), ``[11:0]`` CODE (0)
=============== ========== ====== =====================================================

Error responses
~~~~~~~~~~~~~~~

A transfer completes with ``apb_pslverr`` high and has no effect in these
cases:

#. The address is unmapped: a region other than those listed, an offset that
   names no register, or a table number of ``TABLES_PER_GROUP`` or more.
#. A write to a read-only register (``BLOCK_ID``, ``SENS_DATA``).
#. A write to ``ACC_ROW[m]``, ``ACC_CMD[m]`` or ``ACC_DATA[m][i]`` while
   ``ACC_CMD[m].BUSY`` is set. The pending access is not changed.
#. A core register transfer (regions 0x0 to 0x4) that starts while the pclk
   side sees the core reset, or that was under way when the core reset ended
   (see Resets).
#. A sensor register transfer while the pclk side sees the sensor reset.
#. Any transfer while a core request that an APB reset has cut is still
   raised (see Resets).

Indirection memory access
-------------------------

Each macro has its own access registers, so an access to one macro never waits
for another. To write a word, you write ``ACC_ROW``, the four ``ACC_DATA``
words and then ``ACC_CMD`` with WRITE = 1. To read, you write ``ACC_ROW`` and
then ``ACC_CMD`` with WRITE = 0, poll ``ACC_CMD`` until BUSY is clear, and read
``ACC_DATA``. Writing ``ACC_CMD`` sets BUSY.

A pending access is issued to the macro at stage 5 in the first clk cycle
after the ``ACC_CMD`` write in which no lookup of the macro's owner table reads
the macro. A lookup reads the macro only if the lookup is valid up to stage 5
and in range for that macro. BUSY clears one clk edge after the stage 5 edge
of a write, and two clk edges after that of a read, at the edge at which
``ACC_DATA`` takes the read word. An access is never lost, but it waits for
as long as the owner table reads the macro in every cycle. To force idle cycles, disable
the owner table or clear ``MACRO_OWNER[m].EN``.

A write affects every lookup whose stage 5 comes after the write's stage 5 and
no earlier lookup. A read returns the word as written by every write before
it.

Resets
------

Each clock domain has its own reset input, which must be held low for at least
four cycles of its own clock. Each reset is synchronized by two flip-flops in
its domain and then acts synchronously. In the descriptions below, k is the
first edge of the domain's clock at which its reset input is sampled high.
A first flip-flop that goes metastable can settle to the old value, so k can
be the second edge after the reset input rises. The domain's logic runs from
edge k+2, which is the fourth edge after the rise at the latest. Inside ``table_group`` it runs from edge
k+3, because the group registers its reset once more.

The cycle counts in this section allow a two-flop synchronizer up to 3 cycles
of its clock to pass a change, as if its first edge could come almost a cycle
after the change and still go metastable and settle to the old value. The
first flip-flop can go metastable only when the change falls within its setup
and hold window, however, so a synchronizer passes a change within 2 cycles
plus that window. The counts are therefore pessimistic by about one cycle per
synchronizer, which keeps them simple.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

* Clears every spine and group register that has a reset value, so every table
  is disabled, and clears the pipeline's valid flags and every pending
  indirection access. The indirection memory and ``ACC_DATA`` keep their
  contents.
* ``result_valid`` is low from the fourth clk edge after ``rst_n`` falls, and
  every result field from the fifth. Both stay low until a table is enabled.
  Note that after a reset of the minimum width the fields can clear one edge
  after ``rst_n`` rises.
* The hit vector sampled at edge k+2 is the first that is resolved.
* A core register transfer that starts while the pclk side sees the core reset
  completes in the second access cycle with PSLVERR and has no effect. If the
  slave still sees the acknowledge of the previous core transfer high, the
  transfer first waits until it sees it low, at most 4 clk cycles plus 3 pclk
  cycles after ``rst_n`` falls, and it is performed normally if the slave no
  longer sees the core reset by then. The slave's copy shows the core reset
  at most 3 clk cycles plus 3 pclk cycles after ``rst_n`` falls, and the slave
  decides on the value after the setup phase. By when its setup phase starts,
  measured from the fall of ``rst_n``, a transfer completes as follows:

  - Earlier than 3 clk cycles plus 2 pclk cycles: normally, with its effect,
    which the reset then clears, or with PSLVERR and no effect.
  - From then on while ``rst_n`` is still low, but earlier than 4 clk cycles
    plus 2 pclk cycles: with PSLVERR, or normally if it waits for the
    acknowledge and the slave no longer sees the reset when the wait ends.
  - From 4 clk cycles plus 2 pclk cycles on while ``rst_n`` is still low: with
    PSLVERR in its second access cycle.

  Outside an APB reset, the pclk side
  never withdraws a request that it has raised. A request that is high when
  the clk side leaves reset is answered with PSLVERR and not performed, and a
  request that rises after that is performed normally. A register write that
  was performed before the reset is cleared by the reset, whatever the
  response. ``ACC_DATA`` has no reset, so an ``ACC_DATA`` write that meets a
  core reset may keep its effect even when it completes with PSLVERR.
* A core register transfer whose request is raised when the core reset comes,
  and which the clk side has not yet answered, waits with ``apb_pready`` low
  until the clk side leaves reset. It then completes with PSLVERR at most 4 clk
  cycles plus 5 pclk cycles after ``rst_n`` rises. It is not answered earlier,
  because a short core reset can end before the clk side sees the request, and
  the clk side then performs it. You must therefore not hold ``rst_n`` low
  while a core register transfer is under way for longer than your bus can
  wait.
* An indirection write that meets a core reset completes with PSLVERR. The
  addressed row then holds either its old or its new word, so you must repeat
  the write.
* A core register transfer whose setup phase starts 3 clk cycles plus 2 pclk
  cycles or more after ``rst_n`` rises completes normally. That is 22.7 ns at
  889 ps and 80 ns at 20 ns. The slave launches or refuses the transfer at
  the end of its first access cycle, on the synchronized core reset as it
  stands after the setup phase, and that copy shows the end of the reset at
  most 3 clk cycles plus 3 pclk cycles after ``rst_n`` rises. A transfer that
  starts earlier completes either normally with its effect, or with PSLVERR
  and no effect.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

* Clears the APB slave, the pclk side of the sensor handshakes, ``SENS_CTRL``
  and ``SENS_DATA``. ``apb_pready`` is low while the slave is in reset. The
  core handshake is not cleared, and it returns to idle only while clk runs.
* ``presetn`` must fall on a pclk edge or while ``apb_psel`` is low. The slave
  acts on the bus for up to 3 pclk cycles after ``presetn`` falls, so a bus
  that resets asynchronously with ``apb_psel`` high can start a core transfer
  with its reset address and data.
* The sens_clk side sees the synchronized APB reset and then turns the monitor
  off (enable and channel 0) and drops any sample that is waiting, so that the
  sensor state agrees with ``SENS_CTRL``.
* A core request that the slave has raised stays raised until the clk side
  acknowledges it, unless the slave also sees the core reset (see Core and APB
  resets together), and the slave holds its address and data until then. A
  core register transfer that the reset cuts after its request has risen is
  therefore performed with its own address and data, and one cut before that
  is not performed. Which of the two applies is not defined, so you must
  repeat the transfer. A repeated W1C write can clear a flag that was set in
  the meantime. No transfer is performed that the APB master did not start.
* The acknowledge of a cut transfer answers no transfer. Until it has arrived
  and the request has fallen, every transfer completes in the second access
  cycle with PSLVERR and has no effect, sensor transfers included, because the
  slave still holds the cut transfer's address. You must repeat a refused
  transfer. A transfer whose setup phase ends at the pclk edge at which the
  cut request falls is not refused, and a sensor or unmapped one then
  completes in its third access cycle.
* With clk running and the core out of reset, the cut request falls at most 7
  clk cycles plus 4 pclk cycles after it rose. It rises at the third pclk edge
  after ``presetn`` falls at the latest, and edge k+2 is the seventh edge or a
  later one. At 889 ps the 7 clk cycles take 6.22 ns, which leaves about
  3.8 ns before the next pclk edge for the crossing delays and the setup time
  of the slave's synchronizer. That edge takes the acknowledge cleanly,
  because it arrives far outside the setup and hold window, and the third
  pclk cycle that the count allows is not needed. The request therefore falls
  at the sixth edge at the latest, before edge k+2, and no transfer is
  refused. The testbench saw no refusal there. With a slower clk the first
  transfers after the reset can be refused.
* While clk is stopped or the core is in reset, the cut request does not fall,
  and every transfer is refused, sensor reads included.
* A core transfer that completed before the reset can still have its
  acknowledge high. The next core transfer waits for it to fall, as after any
  core transfer, and is never answered by it.
* The first transfer is accepted at edge k+2. A transfer whose access phase
  covers edge k+2 completes with ``apb_pready`` high at edge k+3 at the
  earliest. Before that, ``apb_pready`` stays low and the transfer waits.

Core and APB resets together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core request has no known value at power-up, so an APB reset drops a raised
request while the slave also sees the core reset. The clk side accepts a
request only after it has seen the request low since its own reset, so it
must see the dropped request low before it leaves reset. In functional mode
you must therefore keep these margins between ``rst_n`` and ``presetn``. Their
clk cycles count only while clk runs.

* After both are low, as at power-up, keep ``rst_n`` low for more than 4 pclk
  cycles plus 4 clk cycles during which both clocks run without a stop. Time
  before that, such as while clk is stopped at power-up, does not count.
* Otherwise more than 4 pclk cycles plus 4 clk cycles must pass between the
  rise of one and the fall of the other.

With clk at 889 ps the margin is 43.6 ns, and with clk at 20 ns it is 120 ns.

At power-up you must also keep ``presetn`` low for more than 3 pclk cycles
plus 3 clk cycles of that running time (32.7 ns at 889 ps, 90 ns at 20 ns),
so that the slave is still in reset when it sees the core reset. The drop
comes at most 3 clk cycles plus 4 pclk cycles after both are low, and the
slave stays in reset for more than 1 pclk cycle after ``presetn`` rises. If
``presetn`` rises earlier, the request keeps its power-up value. On silicon a
request that is high is then handled as one that an APB reset has cut (see
APB reset). A four-state simulation keeps it unknown, however, and shows
``apb_pready`` and ``apb_pslverr`` unknown from the first transfer.

The margins do not apply in test mode, in which each reset pin bypasses its
synchronizer, or in shift mode, in which the registers take their values from
the scan chains. The first stage of every synchronizer is not on a scan chain,
and the core request holds whatever the chains left in it, so the handshake
is in no known state when you enter functional mode after scan shift. You
must then apply both resets as at power-up, with the first margin and the
``presetn`` time above, before the first transfer.

The margins follow from the synchronizer depths, counted as described at the
start of Resets. The paths of the first margin are these:

#. ``rst_n`` reaches the clk side's reset after at most 3 clk cycles. The clk
   side's reset synchronizer has no reset of its own, so while clk is stopped
   the clk side and the slave do not see the core reset.
#. The clk side's reset reaches the slave's synchronizer output after at most
   3 more pclk cycles, and ``presetn`` reaches the slave's reset after at most
   3 pclk cycles. The slave drops the request at the next pclk edge, so the
   request falls at most 3 clk cycles plus 4 pclk cycles after the later fall.
#. The clk side's request synchronizer is not cleared in reset and samples
   while clk runs. Its first clk edge after the drop, at most 1 clk cycle
   later, can catch the low request metastably, and the request is low at its
   output after the third edge.
#. The clk side runs from edge k+2 and must see the request low there. The
   request synchronizer and the reset synchronizer have the same depth on the
   same clock, so this holds if the reset synchronizer still samples
   ``rst_n`` low at the first clk edge after the drop.

``rst_n`` must therefore rise more than 4 pclk cycles plus 4 clk cycles after
the later fall. The true worst case is shorter. The core reset reaches the
slave within 2 clk cycles plus 2 pclk cycles and two windows after the later
fall, and the drop follows 1 pclk cycle later. If the first clk edge after the
drop lies outside the window, it takes the low request cleanly, and ``rst_n``
may be sampled high at that same edge. ``rst_n`` must still be low there only
when that edge lies within the window. The need is therefore about 2 clk cycles
plus 3 pclk cycles and a few windows, which is 31.8 ns at 889 ps and 70 ns
at 20 ns. The stated margin keeps the three-edge count for simplicity and
leaves about 2 clk cycles plus 1 pclk cycle in hand, 11.8 ns at 889 ps and
50 ns at 20 ns.

The second margin keeps the slave from seeing both resets at once when they do
not overlap. After ``rst_n`` rises, the slave sees the core reset at pclk edges
up to 3 clk cycles plus 3 pclk cycles later, and its first reset edge comes
more than 2 pclk cycles after ``presetn`` falls. ``presetn`` must therefore
fall at least 3 clk cycles plus 1 pclk cycle after ``rst_n`` rises. After
``presetn`` rises, the slave stays in reset for up to 3 pclk cycles, and it can
see a core reset 1 clk cycle plus 2 pclk cycles after ``rst_n`` falls at the
earliest, so 1 pclk cycle is enough in that order. One figure, the same as the
first margin, is given for both orders because it covers both and is simpler to
keep. It leaves 1 clk cycle plus 3 pclk cycles in hand in the first order and 4
clk cycles plus 3 pclk cycles in the second. Its clk cycles count only while
clk runs, because a clk that stops while the clk side's reset synchronizer
holds the rise of ``rst_n`` in its first stage keeps the slave seeing the core
reset. A later APB reset then drops a raised request, and when clk runs again
the clk side leaves reset while its request synchronizer still holds the
request high.

If you break a margin, the clk side can leave reset while it still sees the
dropped request high. It answers that request with an error, although the
request belongs to no transfer. The slave launches a transfer whenever it sees
the acknowledge low, so this acknowledge, still on its way through the pclk
synchronizer, can complete the next core register transfer. That transfer gets
this error, or the response that the clk side has meanwhile given to its
request. The request falls with the stray acknowledge and the pin registers
follow the bus again, so the clk side can perform the transfer with its own
address and data or with those of a later bus cycle, and its acknowledge can in
turn complete a later transfer. Later core register transfers can therefore
complete with the response of another request, and a stray ``ACC_CMD`` write
can write an indirection memory row. The registers are not defined until you
apply both resets again with the margins kept. The indirection memory and
``ACC_DATA`` keep their contents through a core reset, so they are not defined
until you rewrite them.

Sensor reset (``sens_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Turns the monitor off, drops any waiting sample, and clears the sens_clk
  copy of the controls.
* While the pclk side sees it, ``SENS_CTRL`` reads and writes and
  ``SENS_DATA`` reads complete with PSLVERR, and ``SENS_CTRL`` and
  ``SENS_DATA`` (VALID included) are cleared.
* A control update that was under way is acknowledged without effect. The
  reset raises no other acknowledge, so a ``SENS_CTRL`` write after it waits
  only for such an update.
* The pclk side sees the sensor reset at most 3 sens_clk cycles plus 3 pclk
  cycles after ``sens_rst_n`` falls. A sensor register transfer whose setup
  phase starts 3 sens_clk cycles plus 2 pclk cycles or more after the fall,
  while ``sens_rst_n`` is still low, completes with PSLVERR. One that starts
  earlier completes either normally or with PSLVERR, and a ``SENS_CTRL``
  write accepted then is cleared when the pclk side sees the reset, so you
  must rewrite ``SENS_CTRL`` after every sensor reset. A ``SENS_CTRL`` write
  that waits for the previous control update completes with PSLVERR once the
  pclk side sees the reset. A sensor reset of the minimum width (40 ns at
  10 ns) can end before that bound, so it need not refuse any transfer.
* A sensor register transfer whose setup phase starts 3 sens_clk cycles plus
  2 pclk cycles or more after ``sens_rst_n`` rises is not refused for the
  sensor reset. That is 50 ns at the 10 ns clocks. The sensor reset reaches
  the pclk side through the sens_clk reset synchronizer and then a pclk
  synchronizer, and the transfer is answered at the end of its first access
  cycle on the value after its setup phase.

Sensor
------

The voltage and thermal monitor runs on ``sens_clk``. ``SENS_CTRL`` holds the
controls on the pclk side. A write to ``SENS_CTRL`` clears ``SENS_DATA.VALID``
and sends the new controls to the sens_clk side. If the handshake of the previous
control update has not yet returned to idle, the write waits with
``apb_pready`` low until it has. The sens_clk side drives the monitor's
``enable`` and ``channel`` from its copy.

While a core request that an APB reset has cut is still raised, sensor
transfers are refused as well (see Resets). If clk is stopped after such a
cut, no sensor register can be read until clk runs again.

When the monitor signals ``code_valid``, the sens_clk side takes the code
together with the channel that the monitor converted (the channel it applied
in the cycle before ``code_valid``), and sends both as one word
to the pclk side, unless the previous sample has not yet been acknowledged. In
that case the new code is dropped. The pclk side loads the word into
``SENS_DATA`` and sets VALID. Reading ``SENS_DATA`` returns the word and clears
VALID, so each sample is seen once. A sample that arrives in the same cycle as
a read or a control write sets VALID, so it is not lost. Because the channel travels with its code,
a sample taken before a channel change is identified by its CHANNEL field.

Outside the resets, and with each synchronizer counted as described at the
start of Resets, the sensor handshakes keep these bounds:

======================================================= =================================
Event                                                   At most
======================================================= =================================
Monitor takes the controls of a ``SENS_CTRL`` write     4 sens_clk cycles after the write completes
A waiting ``SENS_CTRL`` write completes                 8 sens_clk cycles plus 8 pclk cycles after the previous ``SENS_CTRL`` write completed
Sample that is not dropped is in ``SENS_DATA``          1 sens_clk cycle plus 4 pclk cycles after ``code_valid`` rises
======================================================= =================================

Partition ports
---------------

``table_group`` has these ports, all on its spine-facing edge. T is
``TABLES_PER_GROUP`` and P is ``GROUP_CHAINS`` = 2.

===================== ===== ======= ==========================================================================
Port                  Dir   Width   Description
===================== ===== ======= ==========================================================================
``clk``               in    1       Core clock
``rst_n``             in    1       Synchronized core reset from the spine, active low
``slot_flag``         in    16      Slot flags, stage 2 register of the spine
``slot_index``        in    144     Slot indices, slot s in ``9s+8:9s``
``record_valid``      out   T       Record of local table t in bit t
``record_action``     out   21T     Fields of table t at ``W*t+W-1:W*t``
``record_instr``      out   8T
``record_meter``      out   14T
``record_stateful``   out   14T
``record_next``       out   9T
``cfg_req``           in    1       One-cycle request
``cfg_write``         in    1       Write when high
``cfg_addr``          in    10      Word address within the group
``cfg_wdata``         in    32      Write data
``cfg_ack``           out   1       One-cycle acknowledge
``cfg_err``           out   1       Error, valid with ``cfg_ack``
``cfg_rdata``         out   32      Read data with ``cfg_ack``, zero with ``cfg_err`` and without ``cfg_ack``
``scan_en``           in    1       Scan shift enable
``test_mode``         in    1       Test mode
``scan_in``           in    P       Scan chain inputs
``scan_out``          out   P       Scan chain outputs
===================== ===== ======= ==========================================================================

Every group input is sampled by a register at the pin, and every output is
driven by a register. The group records are the stage 9 registers. A
configuration request sampled at edge j performs its write at edge j+1 and
drives ``cfg_ack`` from edge j+1 to j+2. A new request must not be sent before
the acknowledge of the previous one has been sampled.

Monitor model
-------------

The testbench and the gate-level simulations use a behavioural model of the
monitor with the ports ``ref_clk``, ``enable``, ``channel[2:0]``,
``code[11:0]`` and ``code_valid``. While ``enable`` is high, it pulses
``code_valid`` for one ``ref_clk`` cycle after every 16 cycles in which
``enable`` and ``channel`` have not changed, with ``code[11:9]`` equal to the
channel and ``code[8:0]`` equal to the number of conversions since the
monitor was last disabled, this one included and modulo 512, so the first code
after an enable ends in 1. Between pulses the code holds its last value, and
it reads zero while the monitor is disabled. A change of ``channel`` or ``enable``
restarts the count of 16. The outputs change only after a rising edge of
``ref_clk``.
