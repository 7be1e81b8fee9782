Hailstone-SCHED implementation plan
===================================

Hailstone-SCHED is the DRAM command scheduler of a real-time controller.
It is one flat block in IHP SG13G2, clocked by ``core_clk`` at 160 MHz
in releases 2.x and 3.x (140 MHz in releases 1.0 to 1.2), with 16 single-port SRAMs of 64 words by 64 bits that hold the bank
queues. Requests from 16 sources arrive on the west edge, are tagged with
a finish time on a virtual clock, wait in the queue of their bank, and
leave as commands on the east edge, lowest eligible tag first. The status
channel leaves on the north edge, and the clock, resets, TAP and scan pins
are on the south edge. What is seen at the ports and registers is
specified in the interface document. This document gives the structure,
the clocking and the floorplan, and derives the main sizes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - instance
     - content
   * - ``req_ingress``
     - ``u_ingress``
     - input register at the west edge, opcode split, ``req_ready``
   * - ``tag_unit``
     - ``u_tag``
     - increment and last-tag table of 16 sources, virtual time with
       prescaler and hold, sweep, finish tag
   * - ``cfg_regs``
     - ``u_cfg``
     - configuration registers, status channel
   * - ``bank_queue``
     - ``g_bank[b].u_queue``
     - FIFO pointers and count, bypass, refill control
   * - ``bank_sram``
     - ``g_bank[b].u_sram``
     - the SRAM (``u_macro``) with its tile registers, staging register
       and BIST collar (``u_collar``)
   * - ``cand_window``
     - ``g_bank[b].u_window``
     - the bank's oldest request, its row-hit bit, the per-bank offer
   * - ``bank_timing``
     - ``g_bank[b].u_timing``
     - open row, ACT, PRE, RD and WR timers, issued and waiting flags
   * - ``pick_tree``
     - ``u_pick``
     - registered pairwise order of the 16 offers, the one-cycle pick,
       command credits
   * - ``cmd_egress``
     - ``u_egress``
     - four-entry east buffer, departure pulse
   * - ``mbist_ctrl``
     - ``u_mbist``
     - March C- sequencer for all SRAMs at once
   * - ``jtag_tap``
     - ``u_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and MBIST registers
   * - wrappers
     - ``u_core_reset``, ``u_start_sync``
     - ``reset_sync``, ``sync_2ff``, ``clock_gate``; every clock gate,
       synchronizer and SRAM sits behind one

The candidate window depth is 1. Trial synthesis with the same script
and settings counted 30,898 cells at depth 1 (28,607 without synthesis
buffers), 34,958 at depth 2 and 39,753 at depth 3, against about 30,000
planned, and the requirements accept any depth from 1 to 3 (run 09).
Each bank's window holds its oldest request, so a bank issues in channel
order and the choice by tag is made across banks. A bank whose next
request comes from its SRAM queue issues at most once every six cycles,
so one command per cycle needs the traffic spread over at least six
loaded banks. The peak workload of the requirements, with random rows, is
held back by the activate timer instead and still reaches one command
per cycle. An issued entry stays in its window for the hold test of the
virtual time until the bank's next entry arrives, which keeps every two
live tags within 1793.

Pipeline
--------

A request is accepted into the input register at edge 0, tagged in
cycle 1 and enqueued in cycle 2. It enters the window directly, or goes
to the SRAM queue and is read back into the window when a slot frees.
Each bank offers its lowest-tag entry that will be eligible in the next
cycle, and the 16 offered tags are compared pairwise in the same cycle.
The pick in cycle 4 then uses only registered values: the offer bits, the
order bits, the banks' issued and waiting flags and the credit flag. It
updates the winner's timers and open row in the same cycle. The command
enters the east buffer in cycle 5 and transfers at edge 7.

The pick and the bank timers form the only one-cycle loop. Everything
else has a register at each end of every unit boundary. The SRAM read
path gets its own register at the macro's pins, in the tile.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - clocks
   * - ``core_clk``
     - 6.25 ns (40 ns in shift); 7.14 ns in releases 1.x
     - all
     - the scheduler, the SRAMs and their test ports, eight scan chains
   * - ``tck``
     - 50 ns
     - all
     - the TAP and one scan chain

The two clocks are asynchronous. The only crossings are the BIST start
bit into the core and BIST done into the TAP, each through a two-stage
synchronizer, and the fail flags, which are qualified by the synchronized
done. The start bit and the instruction are updated on the falling edge of
``tck``, as IEEE 1149.1 requires. The fail flags have no reset and are
loaded only as done rises, so they hold still for the two ``tck`` edges
in which the synchronized done can stay high after done falls, at a core
reset too. The constraints bound each crossing by one core period.

``core_clk`` enters at the south end of the spine and is rooted in the
centre of the band. A hand-placed trunk of ``sg13g2_buf_16`` cells carries
it to one tap at the mouth of each channel for the tile registers, one for
the channel's SRAMs, one in each spine half and one in each band quarter.
The tree builder works below the taps. Each clock gate is placed at the
middle of its registers and drives its gated net as one more net of the
tree, with no driver of its own in front. Every net of the tree has at most
eight loads, the library's fanout limit, and the tree keeps clock slews
under 0.3 ns at the slow corner, because the macro's hold grows with the
slew at its inputs. The tree builder aims only at the slew at register
pins, so the ECO gives each inner net whose loads see more than 0.25 ns on
the routed layout a size-16 driver, or splits its loads between two
buffers. Clock gates are ``sg13g2_slgcp_1`` cells behind the
``clock_gate`` wrapper, with ``scan_en`` on their test enable.

The SRAM branches leave the trunk at its first repeater, and the north
field's branch has a repeater of its own beside the root, so that each SRAM
is clocked ahead of its tile. Small buffers in front of a tile's tap raise
that lead to 1.0 ns at the slow corner and 0.4 ns at the fast one. The
macro's hold reaches 1.05 to 1.38 ns at the slow corner with slew, so hold
repair pads the remaining SRAM inputs on the data side, and the lead gives
the 5.22 ns read path that time back. A full lead of the hold plus 0.15 ns
(1.3 and 0.55 ns) delayed every tile register and, through the balance
below, every other register too, which raised the mean latency to 2.59 ns
in release 1.0.

The lead is kept at 1.0 and 0.4 ns at 6.25 ns. The read path then has
6.25 + 1.0 - 0.2 = 7.05 ns for the macro's 5.22 ns, its 5% derate, the
wire and the tile register's setup, and release 1.2 timed at 6.25 ns left
it +1.05 ns (run 19's study). Without the lead it would keep about 0.1 ns,
under the grade's margin. The address hold of up to 0.85 ns at the slow
corner and 0.34 ns at the fast one needs a lead of about 0.65 and 0.35 ns
after the tile register's clock to output, and the rest of the lead spares
the hold buffers of about 400 SRAM inputs (run 17). The tile-to-SRAM
inputs pay for it and keep +1.39 ns.

Buffers in front of the band and spine taps bring their registers to the
tiles' mean arrival. The tree builder balances each tap net and each gated
net on its own, and gated branches of different sizes still arrive up to
0.9 ns apart, so each leaf that arrives more than 0.12 ns before the
arrival that 90% of the registers reach gets delay in front of its
driver. Later leaves are left alone, and their hold is repaired on the
data side. Releases 1.1 and 1.2 balanced to the median arrival instead,
which left the late gated branches up to 0.35 ns behind it. At 6.25 ns
the balance to 90% took 1,384 delay cells, and hold repair after the tree
then inserted 293 buffers, where a trial balanced to the median took 568
and 518 (run 19). A leaf driver
that also clocks gates gets a buffer of its own for its registers only if
it needs delay, so that the gated branches below are not delayed with it.
A delay cell never drives a leaf driver of size 8 or 16 directly: a small
buffer stands between, since such a pair gave the clock's worst slew.

Release 2.2 takes the derivative's clock methods to the 64-word level
(run 23). In release 2.1 the latest registers were bank 15's queue, behind
a size-1 gate on a band leaf with four tree levels below it (2.406 ns),
and the earliest the configuration port's (1.944 ns): register skew 0.462
ns. Late gates now take their clock from higher up the tree, the first
cell behind each gate is sized until its loads see 0.22 ns at placement,
and early leaves are balanced to within 0.07 ns of the 90% arrival. The
tile taps, whose means spread from 1.88 to 2.17 ns at placement, are now
balanced too, each early one to within 0.1 ns of the tiles' mean, so that
one delay stage in front of a tap stands where the leaf balance would put
a cell at each of its leaves. Register skew is 0.278 ns and port-register
skew 0.151 ns (trial 23h). The tolerance of 0.07 ns weighs skew against
power: 0.06 ns took 1,935 delay cells and the functional peak to 58.03 mW,
and 0.08 ns left register skew at 0.298 ns. Balanced against the latest
tile tap, the tiles launched late against the band's registers and setup
fell to +0.116 ns.

The leaf balance works on placement estimates, whose error against the
extraction varies by 0.05 ns from register to register. On release 2.3's
RTL the same settings left register skew at 0.409 ns, with nearly every
late register behind one of the balance's own delay cells (run 24). The
repair stage therefore holds the spread on the routed layout, in its
second and third rounds: the latest register behind no balance delay
sets the top, a balance delay with a register over the top is removed,
and the registers of a leaf more than 0.26 ns under the top get a buffer
of their own, with a second one where they lack more than one gives.
Release 2.3 has register skew 0.261 ns and a functional peak of 57.10
mW with it.

In release 1.0 the tree balanced every leaf to the arrival that 85% of the
registers reach, behind gates that each had a ``sg13g2_buf_8`` driver, and
ahead of that a tree with one clone of a gate for every eight registers was
tried (run 17's record). The clones took
the gated branches to the leaf level, but their clock pins toggled in every
cycle and cost more than the balance they saved. The figures of the
release 1.1 layout are in its run record and in the hand-off document.

Of the 7,002 registers, 4,952 are clocked through one of the 147 clock
gates. The table gives the coverage of the release 1.0 layout (run 16) by
unit, and the share of cycles in which the gated registers are clocked in
the two peak workloads, from the activity of sign-off's power check
(``make clock-gating``).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 12 18 18

   * - unit
     - registers
     - gated
     - share
     - clocked, ``workload``
     - clocked, ``bist``
   * - ``g_bank[b].u_sram``
     - 3,232
     - 2,848
     - 88.1%
     - 4.7%
     - 17.2%
   * - ``g_bank[b].u_window``
     - 1,040
     - 864
     - 83.1%
     - 6.2%
     - 0.0%
   * - ``g_bank[b].u_timing``
     - 880
     - 256
     - 29.1%
     - 6.2%
     - 0.0%
   * - ``u_tag``
     - 632
     - 553
     - 87.5%
     - 67.4%
     - 0.1%
   * - ``g_bank[b].u_queue``
     - 480
     - 0
     - 0%
     -
     -
   * - ``u_cfg``
     - 214
     - 196
     - 91.6%
     - 0.0%
     - 0.0%
   * - ``u_egress``
     - 209
     - 188
     - 90.0%
     - 100%
     - 0.0%
   * - ``u_pick``
     - 140
     - 0
     - 0%
     -
     -
   * - ``u_ingress``
     - 49
     - 47
     - 95.9%
     - 100%
     - 0.0%
   * - ``u_tap`` (``tck``)
     - 49
     - 0
     - 0%
     -
     -
   * - ``u_mbist``
     - 41
     - 0
     - 0%
     -
     -
   * - reset stages
     - 36
     - 0
     - 0%
     -
     -
   * - total
     - 7,002
     - 4,952
     - 70.7%
     - 16.4%
     - 9.9%

The enables are high in 9.6% of the cycles of ``workload`` on average over
the gates and in 5.3% of those of ``bist``. The gates of ``u_ingress``,
``u_egress`` and the two tag stages of ``u_tag`` stay open through
``workload``, because a request is accepted and a command leaves in every
cycle at the peak. The 2,050 ungated registers hold their value in 93.4% of
the cycles of ``workload``. Their clock pins draw 10.6 mW of the 56.4 mW
that the power check gives for it, as its timer counts a clock pin's
internal power, and about half of that by the Liberty's intent.

Three groups of these registers are now gated in the RTL, because they
hold still for most of the functional peak. By the clock gating report of
run 16 their clock pins drew about 1.75 mW (collars), 1.5 to 2.0 mW
(queues) and 1.5 mW (timers) of ``workload``. With them, 6,312 of the
7,002 registers (90.1%) are clocked through one of 243 gates. The share
of cycles in which the new gates are open is from the project's simulator
on the RTL, over the 4,001 cycles of the ``workload`` window.

.. list-table::
   :header-rows: 1
   :widths: 22 11 9 40 18

   * - unit
     - registers
     - gates
     - enable
     - open, ``workload``
   * - ``g_bank[b].u_sram.u_collar``
     - 304
     - 16
     - ``hold_requests``
     - 0.0%
   * - ``g_bank[b].u_queue``
     - 480
     - 16
     - ``accept``, ``pick``, ``port_write``, ``port_read`` or
       ``refill_arrive``
     - 28.9%
   * - ``g_bank[b].u_timing``, one gate a timer
     - 576
     - 64
     - a load, or ``count_enable`` while the timer is above zero
     - 40.2% to 50.0%

On the layout of release 1.1 (run 17) the clock gating report gives
6,312 of the 7,002 registers behind one of the 243 gates (the 68 spare
flops aside). The enables are high in 19.8% of the cycles of ``workload``
on average over the gates and in 9.8% of those of ``bist``, and the gated
registers are clocked in 19.2% and 12.6% of them. The 690 registers still
ungated (the pick's order bits, part of each window, the tag unit's tables,
the TAP, the BIST controller and the reset stages) and the spare flops hold
their value in 92.8% of the cycles of ``workload``.

Every gate also opens while its unit's reset is asserted, as the gates of
the configuration registers do. The collar needs no clock outside a test,
because the BIST controller holds its broadcasts low through the four
cycles of LEAVE before ``hold_requests`` falls, and at the start of a test
raises ``bist_clear`` in the same cycle as ``hold_requests``. The queue
registers keep their own hold logic, so an open gate changes nothing there.
The timers have none. A timer that is not loaded counts down at every edge
that its gate passes, and the gate alone holds it while it is stopped or at
zero, so its enable must stay exact. The verification document gives the
proofs that a closed gate loses no change of a queue or collar and that
the timers equal those of release 1.2.

Synthesis of the gated RTL gives 31,360 cells, 29,103 without buffers,
against 30,162 and 28,027 for release 1.0. Gating one unit alone changed
the count by -51 (collars), +118 (queues) and +115 (timers). Most of the
remainder appears only when the collars and timers are gated together
(+1,154). *Hailstone-SCHED synthesis of the gated RTL* traces it to the
synthesis tool's default build, which lands in one of two mappings about
950 cells apart. The gates themselves add about 250 cells.

The pick reaches each timer's gate through one OR gate, beside the open
row's gate that it already drives, and the timers' own inputs are
unchanged. The enables were kept exact rather than widened to the bank's
candidacy (offer valid, not issued last cycle, bank free), which does not
depend on the pick but would leave the gates open in 62% to 72% of the
cycles (project's simulator, whole ``workload`` run on the release RTL).
Without the timers' own hold, a wider enable would also change their
count.
In synthesis (slow corner, ideal clocks, no wires) the latest pick into a
timer's gate keeps 3.60 ns of slack, against 3.26 ns at the timers' own
inputs. A gate is clocked ahead of its registers, and its setup grows with
the slew at its enable, so this margin must be confirmed on the next
layout.

Resets
------

``core_rst_n`` is asserted asynchronously and released through
``reset_sync``, which ``test_mode`` bypasses. ``trst_n`` clears the TAP
asynchronously. Their effects and minimum lengths are in the interface
document.

The core reset leaves ``u_core_reset`` through its bypass mux and reaches
1,805 reset pins and 42 logic inputs. It is built at placement as a fixed
tree, in the manner of the clock trunk. A ``sg13g2_buf_16`` root stands
beside the mux and drives one ``sg13g2_buf_16`` branch in each field of
the spine, on the spine's centre line, and one in each half of the band.
Each region of the floorplan has a ``sg13g2_buf_8`` branch of its own. A
channel's branch stands 20 um inside the channel's spine end and is fenced
with the tiles, and a branch of the band or the spine stands at the middle
of its loads. Within a region the loads are halved across the longer side
of their spread into groups of at most eight, each driven by a
``sg13g2_buf_4`` at the middle of its group, and the leaves are grouped
again under ``sg13g2_buf_8`` nodes until eight or fewer remain. No reset
pin is more than five buffers from the mux. The 28 inputs that take the
reset inverted hang on one inverter, which repair buffers like other logic.

Each tile's reset stage gets the same tree within its fence: a
``sg13g2_buf_8`` beside its bypass mux and three ``sg13g2_buf_4`` leaves of
eight pins. ``core_rst_n`` reaches the 17 bypass muxes and the two stages of
``u_core_reset`` by a tree of the same shape from its port buffer, so that
in shift and capture a tile's registers are six buffers and a mux from the
pin. The buffers and nets of these trees are kept from repair and timing
repair, and none was resized or added to in the trial below.

.. list-table::
   :header-rows: 1

   * - network
     - layout
     - cells
     - depth
     - recovery, func and bist (slow, fast)
     - recovery, shift and capture (slow, fast)
     - removal, func and bist (slow, fast)
   * - core reset
     - release 1.0 layout
     - 396
     - 15
     - 1.967, 4.984 ns
     - 2.370, 5.269 ns
     - 1.242, 0.457 ns
   * - core reset
     - reset tree trial
     - 281
     - 5
     - 4.550, 5.908 ns
     - 4.577, 6.039 ns
     - 1.185, 0.421 ns
   * - tile reset, worst of 16
     - release 1.0 layout
     - 3 to 5
     - 2 to 4
     - 4.232, 5.882 ns
     - 1.965, 5.076 ns
     - 0.550, 0.179 ns
   * - tile reset, worst of 16
     - reset tree trial
     - 4
     - 2
     - 5.387, 6.310 ns
     - 5.336, 6.369 ns
     - 0.836, 0.301 ns
   * - ``core_rst_n`` into the stages
     - release 1.0 layout
     - 66
     - 20
     - 6.412, 6.851 ns
     - 6.412, 6.851 ns
     -
   * - ``core_rst_n`` into the stages
     - reset tree trial
     - 13
     - 4
     - 6.125, 6.725 ns
     - 6.125, 6.725 ns
     -

Cells are the buffers and inverters after the mux (after the port for
``core_rst_n``, its port buffer included), and the trial's core reset
counts the six inverters of the inverted branch. Depth is the most buffers
between the mux and a register's reset pin (for ``core_rst_n``, between the
port and a mux). Slacks are sign-off's on the ECO layout of each. Removal is
not timed in shift and capture, nor from ``core_rst_n``, since the
constraints remove hold checks from that port. The tile resets of the
release 1.0 layout lost most in shift, where ``core_rst_n`` reached bank
14's collar through 23 buffers and a mux.

The repair's crosstalk estimate flags the ``core_rst_n`` branches of the
two east channels of the north field, whose 690 um wires run from the
channel's mouth to the tile muxes at its outer end: up to 0.72 of the
supply at placement, and 0.63 on one of them on the routed layout. These
wires switch only in test mode. A stronger branch and a leaf beside the
muxes were tried at placement and did not clear it.

Scan
----

Scan is inserted in the layout. Flops are swapped for scan flops after
the floorplan and stitched by location after the first global placement
into eight chains on ``core_clk`` and one on ``tck``, on the ports
``scan_in[8:0]`` and ``scan_out[8:0]``. No chain ends on a synchronizer's
first stage. The falling-edge flops of the TAP (``tdo``, the start
bit and the instruction) come first on the ``tck`` chain.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - other
   * - ``func``
     - 0
     - 0
     - 6.25 ns
     -
   * - ``shift``
     - 1
     - 1
     - 40 ns
     -
   * - ``capture``
     - 0
     - 1
     - 6.25 ns
     -
   * - ``bist``
     - 0
     - 0
     - 6.25 ns
     - BIST enable registers held at 1

Floorplan
---------

The outline is fixed at 56% starting utilization: the synthesized
standard cells, counted with every flop as its scan twin, plus the 16
macros, over the core area. The die is about 1.5 times as wide as it is
tall. The figures are from the synthesis of the frozen RTL at window
depth 1 (30,162 cells, 28,027 without synthesis buffers).

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells without synthesis buffers
     - 547,851
   * - scan flops over plain flops
     - 101,635
   * - tie cells, one for each load
     - 50,890
   * - SRAMs (16 x 784.48 x 64.36)
     - 807,826
   * - total
     - 1,508,202
   * - core at 56%
     - 2,693,218

The die is held at 1.5:1. Its north and south margins (49.14 um) hold the
supply bars, and its west and east margins (4.32 um) the pins. The core
is therefore 2,083.20 by 1,292.76 um (342 rows of 4,340 sites), wider
than 1.5:1, and the die 2,091.84 by 1,391.04 um (2.910 mm2), inside the
depth-2 outline of 3.115 mm2 that the specification keeps as a ceiling.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - content
   * - north field
     - rank 1, banks 8 to 15
     - two columns of four SRAM strips, each standing off its core edge
       by a corridor; each pair faces across a channel that holds both
       tiles
   * - south field
     - rank 0, banks 0 to 7
     - the same, mirrored; banks 0 and 4 nearest the band
   * - spine
     - between the columns
     - north-south routes from each channel to the band; status pins at
       its north end, clock, reset, TAP and scan pins at its south end
   * - band
     - full width between the fields
     - west to east: ingress and configuration, tag unit, queue control,
       then windows, timers and pick by the spine, then the east buffer

No signal crosses a strip north or south, because the macros block
Metal1 to Metal4 and only TopMetal1, which the grid uses, runs north-south
above them. Each bank exchanges about 66 wires with the band, and each
field shares one 56-bit enqueue bus and the BIST broadcast (74 wires).
A channel carries the wires of its two banks and its field's shared
buses east-west, 262 wires in all. Metal5 over a strip cannot be reached
from the channel, because the macro's Metal4 pins and obstructions leave
only 0.26 um gaps, so the wires must fit on Metal3 and Metal5 inside the
channel. Held to 70% of the free tracks after the router's layer
adjustments, they need 87.3 um. The tile registers need 70.7 um at the
placement density. The channel is therefore 87.3 um, rounded up to whole
rows (90.7 um). The spine carries a whole field (658 wires) north-south
on Metal2 and Metal4 and needs 257.8 um.

Wires to the outer half of a channel are shorter round the strips' outer
end than through the spine: the column's enqueue bus, which reaches along
the whole channel, and half the wires of the channel's two banks. Beside
the strip nearest the band the corridor carries those of both channels of
its field on their way to the band, 56 + 2 x 66 = 188 wires. Each column
therefore stands off its core edge by a corridor that carries them
north-south on Metal2 and Metal4 at the same 70%, 73.7 um with the die
margin, rounded up to 73.9 um. The corridors hold no rows beside the
fields, so no cell and no rail via stack takes their tracks. With them the
spine keeps 375.0 um, and the band takes the rest of the height, 385.6 um.
Without corridors the global route overflowed at both die edges (run 09),
and with rows in them under the TopMetal1 straps (run 11). Corridors sized
for one channel's wires (122, 48.0 um, releases 1.0 to 2.0) left gcell
edges one track over beside the strips nearest the band in the global
routes of run 19, where a count of the nets leaving each channel round
its outer end gave 158 to 215 a field (run 20).

The figures above are from the floorplan of the frozen RTL. A count of
the nets that cross each channel's edge on the placed design of run 06
gave 252 to 279 a channel, within the budget, once the reset, test-mode
and BIST broadcasts were given a buffer at each channel's mouth and the
leaf buffers of the scan-enable and reset trees were kept inside their
tiles' fences.

RTL freeze
----------

The RTL was first frozen with the outline of run 06, at window depth 2.
It is frozen again at window depth 1, after the trial synthesis of run 09,
the review of the change and the fix of its finding D1, with the outline
below. From here on, every RTL change needs a reason from a report, a
review or a failing test, and CI measures coverage on every landing. The
outline is held by its rows and sites (``OUTLINE_ROWS`` and
``OUTLINE_SITES``), so later netlists keep it. The clock gates of release
1.1 (Clocking) are such a change, with the clock gating report as its
reason, and raise the starting utilization to 56.3%.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,091.84 x 1,391.04 um, 2,909,833 um2, aspect 1.504
   * - core
     - 2,083.20 x 1,292.76 um, 2,693,078 um2
   * - starting utilization
     - 56.0%
   * - edge corridors (with the die margin)
     - 73.9 um west and east (48.0 um to release 2.0)

Power grid
----------

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps. The Metal5 straps are 2 um wide and run mid-row, between
two rails, over every strip, the spine and the band, but not over the
channels, whose signals need every Metal5 track. In the north and south
margins, outside the core, one Metal5 bar per rail (20 um) joins every
TopMetal1 strap of its rail by TopVia1 arrays. The bars are on
Metal5 because bars of both rails on TopMetal1 would short where each
rail's straps cross the other rail's bar. The block's only supply pins are
the four tap pads of each rail, on TopMetal1 at a quarter and three
quarters of the width on the north and south edges, VDD and VSS side by
side. TopMetal2 is left to the chip. Each SRAM strip gets four Metal5
straps across its Metal4 pins, one over VDD!, one over VDDARRAY! (both on
VDD) and two over VSS!, so that each rail has two straps beside a tap. With
one VSS strap, that strap carried 0.98 of the current-density limit at the
BIST peak (run 08). The edge corridors have no rows, and so no rails and no
rail via stacks.

The grid is sized for 125 mA per rail, 1.25 times the expected BIST peak
of about 100 mW. Each tap then carries about 31 mA. The limits at 1.25
times peak power are a 2% drop (24 mV) and 70% of the technology's
current density: 1.4 mA/um on Metal5, 10.5 mA/um on TopMetal1, 0.28 mA
per Via4 cut and 0.98 mA per TopVia1 cut. Static drop is linear in
current, so the drop at the workload's own power must stay under 1.6%
(19.2 mV), the specification's limit for sign-off. The grid script
prints its own estimate before it builds the grid: at 125 mA a rail,
21.8 mV along a bar and 2.1 mV along a TopMetal1 strap, 0.78 mA/um in a
bar and 32 TopVia1 cuts at each tap. This is a hand estimate, not a
measurement.

At 160 MHz the BIST peak rises to about 120 mW and 1.25 times that is
about 127 mA a rail, just over the current the grid was sized for. The
grid is kept, because the drop it gives is a third of the limit and its
current density stayed within the aim of 0.90 in run 19 (0.892). With the
strips moved for the wider corridors it is 0.907 in run 20, just over the
aim, on the Metal5 strap over bank 7's strip beside the south-east tap;
the limit is met. Release 2.2 widens the Metal5 straps over the strips to
4 um for 48 um on each side of each tap strap, as the derivative does:
the strap beside the south-east tap then carries 0.508 of the limit, and
the worst item is the tap's TopVia1 array at 0.570 (trial 23h). The functional
peak gets a target of 58 mW and the clock network one of 17.5 mW: release
1.2's 47.67 and 12.28 mW scaled by 160/140, plus about 3.5 mW for the 816
more delay cells of the leaf balance (about 4.3 uW each at 160 MHz, from
the 1.77 mW of release 1.2's 473).

Signal and clock wires
----------------------

Signal and clock nets route on Metal2 to Metal5 at 0.2 um, the clock
tree's rule included, with one cut per via. Each transition moves the
charge C * V of a net, so the average magnitude of its current is C * V
times its transitions per second. ``make check-signal-em`` gives every
segment and via of a net the charge of the whole net, although a segment
carries only the charge of the part beyond it. C is the net's extracted
capacitance at the typical corner, plus the largest Liberty capacitance of
each input pin and the load that sign-off sets on an output port. The
current is judged at 1.25 times against 70% of the kit's DC average limit,
as for the grid. This is conservative, because a signal wire's current
reverses at every transition and its DC current is zero, while the limit
for current in one direction is the strictest that the kit gives. The kit
gives no RMS or peak limit.

The limit is 0.28 mA for a 0.2 um wire on Metal2 to Metal5 and 0.28 mA
for one cut of Via1 to Via4, so a net that passes on one of them passes on
the other. At 1.25 times and 1.2 V it is met by a clock net of up to
0.58 pF at 160 MHz (0.32 transitions per ns) and by a data net of up to
1.17 pF, since data changes at most once a cycle.

The toggle rates are those of sign-off's power run, which gives each pin
its transitions per second and the share of time it is high, at the
period that sign-off signs off. Half of C * V squared times the rate,
summed over every driven net, gives the power report's switching power
within 0.1% (checked on release 1.2's layout: 6.607 against 6.606 mW at
the BIST peak, 16.689 against 16.686 mW at the functional peak).

.. list-table:: Release 2.1 at 6.25 ns (run 20), fractions of the allowed 70%
   :header-rows: 1

   * - workload
     - worst net
     - worst data net
   * - BIST peak
     - 0.538, ``clock_root_clock26553``, 0.314 pF, 0.121 mA
     - 0.281, ``net19615``, 0.383 pF
   * - functional peak
     - 0.624, ``clknet_2_2__f__01164_``, 0.364 pF, 0.140 mA
     - 0.186, ``net21518``, 0.217 pF

The worst nets are the clock root's net and the upper nets of the
functional clock's trees, each a single 0.2 um wire with one cut per via,
so the ratio is the same on the wire and on the cuts. Release 2.0 (run
19) gave 0.546 and 0.586 at a band tap's net and a tree's upper net. No wire or cut was widened or doubled.
Not judged are the patches that the router adds for minimum area, because
no current runs along a patch, and the outputs of the 442 free spare
cells, which have activity but no net. Cut limits are read per cut, as for
the grid. On release 1.2's layout, with its toggles per cycle judged at
6.25 ns, the worst nets gave 0.519 and 0.525.

Spare cells
-----------

The base layers hold groups of spare cells, so that a logic fix after
tapeout needs new metal layers only. Every group holds the same 13 cells
and is placed after the scan chains are stitched, so its flops stay off
the chains. The kinds and the groups of each region are listed once, in
``flow/spares.cfg``, which the flow and the spare check both read.

.. list-table::
   :header-rows: 1

   * - cell
     - name
     - per group
     - in the synthesized netlist
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - 2
     - 7,002 (as ``dfrbpq_1`` before the scan swap)
   * - ``sg13g2_inv_1``
     - ``inverter``
     - 2
     - 4,105
   * - ``sg13g2_a22oi_1``
     - ``aoi22``
     - 1
     - 3,817, and 1,622 ``a221oi_1``
   * - ``sg13g2_nand2_1``
     - ``nand``
     - 2
     - 1,617
   * - ``sg13g2_nor2_1``
     - ``nor``
     - 2
     - 1,534
   * - ``sg13g2_xnor2_1``
     - ``xnor``
     - 1
     - 1,246, and 831 ``xor2_1``
   * - ``sg13g2_o21ai_1``
     - ``oai21``
     - 1
     - 1,237
   * - ``sg13g2_a21oi_1``
     - ``aoi21``
     - 1
     - 853
   * - ``sg13g2_buf_2``
     - ``buffer``
     - 1
     - 1,703

The mix follows the synthesized netlist of 30,162 cells. Registers are
the largest kind, and every register is a scan flop with a reset, so a
fix that adds state finds its own kind. Synthesis built its
multiplexers and enables from AND-OR-invert cells (5,439 ``a22oi_1`` and
``a221oi_1``), so a multiplexer fix is made from ``aoi22`` and an
inverter. A spare ``mux2_1`` is left out,
since synthesis placed 18 in the whole design. Two-input NAND and NOR
gates cover most decode fixes, XNOR the tag compares and counters, and
the buffer a fix that lengthens a net.

.. list-table::
   :header-rows: 1

   * - region
     - groups each
     - cells each
     - flops each
   * - ``channel_0`` to ``channel_7``, one for each pair of tiles
     - 2
     - 26
     - 4
   * - ``band_0`` to ``band_3``, the band's quarters west to east
     - 3
     - 39
     - 6
   * - ``spine_south``, ``spine_north``
     - 3
     - 39
     - 6
   * - all 14 regions
     - 34 in all
     - 442
     - 68

The 442 spare cells are 1.5% of the synthesized cells. With their 170 tie
cells they take 8,698 um2, 0.3% of the core. In the placed layout of
release 1.0, each band quarter and spine half holds 3,100 to 5,100 cells
and each channel about 1,550, so those regions get three groups and the
channels two. A group
stands along the long side of its region at even spacing, a third of the
way across, which keeps it off the trunk and the control buffers on the
centre lines. A group in a channel joins the channel's fence.

Every input is tied to a tie cell of its own group, the resets
(``RESET_B``) high and every other input low, and every output is left
open. A tie cell drives at most eight inputs, the library's fanout limit,
so a group has four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The spare
flops take ``core_clk`` from the tree like every other register. Their
clock is not tied off, because a clock pin tied to a constant is reported
as an unclocked register by the timers of the flow and of sign-off, also
through a tie cell, under case analysis or with the cell's arcs disabled.
A clock gate held off by a tied enable satisfied sign-off's timer but not
the flow's, which carries the constant through the gate.

The logic cells and tie cells are kept from repair (``dont_touch``). The
flops stay free, because the tree builder reconnects their clock pins and
stops on a kept cell.

``make check-spares`` reads the final DEF and classes every spare as free
or used. A free spare has every input tied as above and its output open.
A used spare drives at least one pin and takes at least one input from a
signal net, and a metal change may keep its other inputs on tie cells of
either kind. The check fails on any other spare and on an open input. It
also fails unless every region holds the listed cells of each kind, every
spare flop's clock reaches ``core_clk`` and no tie cell drives more than
eight inputs. A tie cell that a change has left without load is reported
and allowed. The used and free spares are printed by region and kind.

On the base layout every spare must be free. After a metal change,
``SPARES_USED`` names the change's list of spares (``spares.tsv``), and the
used spares of the layout must be those the list gives, each with the
same inputs taken off their ties.

Metal-only changes
------------------

A revision after release is made on the spare cells, in the signal metals
alone, on the released layout rebuilt from its commit (``make base``).
``flow/metal_eco.tcl`` reads that layout's database and the change script,
picks a spare for each gate of the change, connects it, routes the nets
whose pins changed and writes the new layout as the flow variant
``metal_eco``. No cell is added, moved, removed or resized. The change
script (``flow/revision_b.tcl`` for revision B) is written in gates of a
few functions joined by named nets, with the registers of the synthesized
netlist as sources, and the procedures in ``flow/spare_eco.tcl`` do the
rest.

Each register whose next state changes keeps its old next-state logic. An
XNOR flips that state while a condition of the change holds, and the
register's data input (or the input of the repeaters that carry it there)
moves to the XNOR's output. The synthesized netlist stores a register that
resets to 1 as its complement, because the kit's flops reset only to 0, and
the change script reads such registers as they are stored. Where a register
output already drives eight inputs, the library's fanout limit, the script
takes an existing gate of the base by its function and inputs instead.

A spare can carry its own function or a substitute: a NAND2 on an AOI21,
AOI22 or OAI21 with the spare inputs held, a NOR2 on an OAI21, AOI21 or
AOI22 with the spare inputs on a tie-high cell of the group. The spares are
first picked gate by gate, each the free one nearest the mean of the
places its pins reach, and then moved or traded while that shortens the
change's wiring. A net counts five times beyond its driver's reach, which
is 150 um for a size-1 gate or register, 60 um for an XNOR and 400 um for a
size-2 buffer. A size-1 XNOR gave 0.74 ns of slew at the slow corner over
250 um between the spares' places, against the limit of 0.75 ns. Long hops
of a change carry spare buffers.

Only the new nets, the nets that gained or lost a pin and the tie nets
that gave up an input lose their wires and are routed again. The router
can still move other nets' wires to make way. After each pass
``scripts/eco_moved.py`` compares the wiring with the base, and where
another net moved, the spare nearest the spot is left out of the next
pass. The stage fails if other nets still move after six passes.

Sign-off's frozen check compares the layout with the base's DEF. It keeps
the base layers, placement, clock tree, ports, pins, pin order and outline,
and the grid's own layers (TopVia1 and TopMetal1). Equivalence compares the
layout's netlist with the revision's own synthesis. ``make eco-paths``
times every path through the change's nets in every mode and corner on
sign-off's extraction, and ``make check-spares`` counts the spares used and
left against the change's list.

Timing budgets
--------------

The budgets are those of the 160 MHz grade, 6.25 ns less 0.2 ns of setup
uncertainty. The port delays stay as the specification gives them in ns,
because they are wire and neighbour delays, so the ports lose the whole
0.89 ns that the period gave up.

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
     - release 1.x at 7.14 ns
   * - pick loop: registered offers, order bits, flags and credit to the
       winner and its timer, flag and credit update
     - 4.8 ns placed, of the 6.05 ns left after uncertainty
     - 5.5 ns of 6.94 ns
   * - SRAM read (5.22 ns clock to output) into the tile register
     - clock 1.0 ns early, leaving about 1.3 ns for wire, setup and derate
     - about 2.2 ns
   * - request port to the input register
     - 2.45 ns
     - 3.34 ns
   * - output register to the command port
     - 3.15 ns
     - 4.04 ns
   * - status ports
     - 2.45 ns
     - 3.34 ns
   * - tile register to window (up to 1.3 mm)
     - one cycle
     - one cycle

The pick loop keeps the share of the cycle it had at 7.14 ns (79%). Port
delays count from the mean clock arrival at the registers, so the budgets
above hold once the tree is built. The constraints document gives every
port's budget by mode.

The routed layout's repair stage aims inside the sign-off margins at the
64-word level from release 2.2 on: its repairs hold data slew to 0.73 ns,
20 ps inside the 0.75 ns limit, and setup to 0.3 ns, over the 0.25 ns
that release 2.2 aims at, and a further round follows while a pin is over
the slew target or setup is more than 0.05 ns short of 0.3 ns. A round
whose update leaves a gcell edge over is routed again in full, as at
release 3.1, and is then timed on its new global wires before detailed
routing; a pin over the slew target there brings a further round (trial
23d). A full route that still leaves an edge over is run once more with
150 rounds against overflow, where the router's default is 50 (run 24).
The 256-word level holds data slew to 0.73 ns from release 3.2 on, and
leaves the setup margin and the register spread off.

RTL changes for the grade
-------------------------

The RTL of release 2.0 is revision B with three changes, each with the
report that called for it. RTL freeze was set again after them. None moves
a stage or splits a unit.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - check
   * - the tile's refill valid flag has two registers, ``refill_valid`` for
       the window and ``refill_arrive`` for the queue
     - run 19's study: one register for both lay on a 2.4 ns repeater
       chain between them, -0.189 ns at 6.25 ns
     - testbench; equivalence of the final netlist with this RTL
   * - the request ready's bank flags are formed from registers, and the
       request pins select one
     - run 19's study: eight levels after ``req_bank``, -0.109 ns
     - testbench; equivalence
   * - the bank timers lose the hold arm that their clock gates made dead
     - the synthesis trace: about 560 cells for nothing
     - proof against release 1.2's timers at every output (Verification);
       testbench

256-word derivative
-------------------

``hailstone_sched_q256`` is the same RTL with ``QUEUE_DEPTH`` = 256: each
bank queue is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 by 118.78 um,
8 address bits, the signal pins on the same long edge and at the same
places as the 64-word macro's, ``VDDARRAY!`` from 45.465 um to the top).
The top is a wrapper with one instance ``u_sched`` of ``hailstone_sched``,
so every instance name of the derivative starts with ``u_sched.``. It has
its own outline, floorplan and layout at release 2.1's grade (6.25 ns in
the functional, capture and memory test modes). Flow settings that differ
stand in ``flow/config_q256.mk``; everything else is the 64-word level's.

.. list-table::
   :header-rows: 1

   * - figure
     - 64 words
     - 256 words
   * - queue pointers, SRAM and BIST address bits
     - 6
     - 8
   * - count and stored counters
     - 7 bits
     - 9 bits
   * - queue full at, almost full at
     - 64, 63
     - 256, 255
   * - memory test (March C-, 10 operations a word)
     - 640 operations
     - 2,560 operations
   * - ``VERSION``, ``IDCODE``
     - 0x5C02, 0x2A5C0001
     - 0x5C22, 0x2A5C2001
   * - synthesized cells (effort 2, seed 0), flops
     - 29,746, 7,018
     - 30,981, 7,212
   * - cell area without synthesis buffers
     - 548,693 um2
     - 565,973 um2
   * - SRAMs
     - 807,826 um2
     - 1,490,889 um2

The derivative's synthesis gave 30,714 to 30,981 cells with seeds 0 to 3,
all in the smaller of the two mappings that the synthesis trace
describes, and its mapping guard stands at 31,400. The locked ceiling is
61,000.

Outline
~~~~~~~

At 56% the core holds the cells (565,973 um2), their scan twins
(+104,684), a tie cell for each tie load (+51,123) and the SRAMs, 2,212,669
um2 in all, so it is 3,951,195 um2. Held at 1.5:1 with release 2.1's
margins, the core is 2,506.56 by 1,576.26 um (417 rows of 5,222 sites) and
the die 2,515.20 by 1,674.54 um (4.212 mm2, 1.502:1). The outline was
fixed with the RTL of the derivative.

The span of live tags does not grow with the queue. Every finish tag is
clipped at *V* + LEAD, and *V* stands still while a window holds an entry
more than *H* below it, so two live tags differ by at most 1,793 at any
depth (interface document, Span of live tags). A source that fills one
bank's 256 entries at its largest increment therefore gets clipped tags
and a stalled *V*, not tags that run 256 increments ahead.

Floorplan
~~~~~~~~~

The arrangement is release 2.1's: two columns of eight strips, four to a
field, each pair of strips facing across a channel that holds both tiles,
a corridor between each column and its core edge, the spine between the
columns and the band across the middle. Three columns of 784.48 um strips
would leave no spine, and strips turned on their side would not fit the
height, so the strips keep their places and the taller macros take height
from the band.

.. list-table::
   :header-rows: 1

   * - item
     - wires
     - needed
     - given
   * - channel (two banks of 68 wires, enqueue bus 56, BIST broadcast 76)
     - 268
     - 96.2 um at 65% of the tracks
     - 98.28 um (26 rows)
   * - channel by the tile cells at placement density
     -
     - 72.4 um
     -
   * - edge corridor (enqueue bus and both channels' outer wires), with the die margin
     - 192
     - 75.2 um
     - 75.4 um
   * - spine (a whole field)
     - 676
     - 264.9 um
     - 795.5 um
   * - field (four strips of 32 rows, two channels)
     -
     -
     - 680.4 um
   * - band
     -
     -
     - 215.5 um

A bank exchanges two more wires with the band than at 64 words (the
SRAM address), and the BIST broadcast two more. The band is 13.7% of the
core height instead of 30%. The band's logic, about 500,000 um2 at the
64-word level, does not fit it at the placement density, and fills the
spine beside it, which is 530 um wider than its wires need: band and spine
together give 1.62 mm2 of rows, against 1.14 mm2 at 64 words. The longest
wire from a tile register to its window runs round three strips and
along a whole channel, about 1.7 mm against 1.3 mm at 64 words, and keeps
its one cycle.

With the band's logic in the spine, nearly all of a channel's wires leave
through its mouth rather than round the strips' outer ends. On trial 21b
292 to 344 nets crossed a channel 18 um from its mouth, against 210 to
276 on release 2.1, and with channels sized at 70% of their tracks
(90.72 um) the mouths of the north channels were up to four tracks over
in the last global route of trials 21a and 21c. The derivative's channels
are therefore held to 65% of their tracks (``CHANNEL_TRACK_SHARE``), one
row pair wider each, which took the share of the die above the router's
capacity from 2.4% to 0.2% (trial 21d).

The mouths still run close to their capacity, and repair chains that join
two tiles of one column pass through two of them. In run 22 the repair
stage's incremental route left one edge at the top gcell row of bank 6's
mouth one track over, and neither the router's own passes nor further
updates cleared it. A round whose update leaves an edge over therefore
takes the wires off every signal net and routes them again from a full
global route, which left no edge over (trial 22b).

Clock
~~~~~

The trunk is release 2.1's. The north field's SRAM branch runs from the
repeater at the clock port up the spine to its repeater beside the root,
788 um on the taller die against 646 um at 64 words. Unrepeated, it
clocked the north SRAMs 0.44 ns after the south ones (trial 21a), and the
SRAM lead over the north tiles fell to 0.85 ns, so that hold repair put
about 100 buffers in front of the SRAM data pins in each north channel. A
trunk wire over 700 um now gets a repeater halfway, and the lead is 1.0 ns
or more at the slow corner and 0.4 ns or more at the fast one. The macro's
access time and hold are those of the 64-word macro within 5 ps, so the
lead targets are unchanged.

Register skew aims at 0.30 ns in the derivative. Balanced to the 90%
arrival as at 64 words, sign-off gave 0.395 ns (trial 21d). The latest
leaves were gated branches: the tiles' write and staging gates sit in the
middle of registers that spread along a 784 um strip and drive four
levels of tree below them, so their registers arrive up to 0.27 ns after
the target. Each gate whose registers arrive more than the tolerance
after the target now takes its clock from one buffer or two inverters
higher up its tap's tree, while that net has fewer than eight loads, and
early leaves are balanced to within 0.06 ns of the target instead of
0.12 ns. Sign-off then gives 0.272 ns (trial 21h). Balancing every leaf
to the latest one instead gave 0.283 ns with 3,253 delay cells and a
mean latency of 2.415 ns (trial 21e), against 2,417 cells and 2.194 ns.

Clock slew is held to 0.27 ns at the slow corner in the derivative. The
tree builder sizes the first cell behind each clock gate for the size-1
gate's own edge alone, and behind bank 3's read gate a size-1 inverter
drove a size-16 one whose input saw 0.277 ns once routed (release 3.0).
The clock tree stage now sizes each such first cell up one step at a time,
ahead of the leaf balance, until its loads see at most 0.22 ns at
placement (``CLOCK_GATE_ROOT_SLEW``) or the gate's edge would exceed that.
In run 22 this took 14 steps in 14 cells, the worst clock slew fell to
0.230 ns (on the TAP clock's tree), and register skew to 0.235 ns, since
the balance sees the faster branches.

Power grid
~~~~~~~~~~

The grid follows release 2.1's. The macro's Liberty gives 63.44 pJ a
write and 49.63 pJ a read at the typical corner, against 50.50 and 39.05
pJ for the 64-word macro. March C- writes and reads equally often, so the
16 SRAMs draw about 145 mW at 160 MHz in the memory test, against 115 mW,
and with release 2.1's 8 mW of logic and clock the BIST peak is about
155 mW. The workload does about one write and one read a cycle, so its
peak rises by about 4 mW to about 61 mW (58.2 mW measured in trial 21g).
The grid is sized for 1.25 times the BIST peak at 1.2 V, 162 mA a rail and
40.5 mA a tap. Each strip gets six Metal5 straps across its Metal4 pins
instead of four: one over ``VDD!``, two over ``VDDARRAY!``, whose pins run
73 um up the taller strip, and three over ``VSS!``, so that the array
current of each strip divides between two straps.

The grid script's estimate of the drop along a bar alone is 32 mV at this
current and width, over the 24 mV limit at 1.25 times, but it leaves out
the Metal5 and TopMetal1 straps in parallel, which carry most of the
current: sign-off measured 0.685% (8.2 mV) at the BIST peak of 155.3 mW
(trial 21h). The current leaves each tap along its TopMetal1 strap and
enters the Metal5 straps over the strips through the TopVia1 arrays where
they cross it. At 2 um the strap beside the south-east tap carried 1.42
mA/um at 1.25 times, 1.015 of the current density limit (trial 21g).
Sized from that current for the aim of 0.90, a strap needs 2.3 um there.
Every Metal5 strap over a strip is therefore 4 um wide for half a
TopMetal1 pitch (48 um) on each side of each tap strap, which gave 0.566
on the strap and 0.635 at the worst TopVia1 array of a tap. The tap
straps' TopMetal1 carries 0.226 of its limit and needs no change.

The functional peak gets a target of 62 mW and the clock network one of
22 mW: release 2.1's 58 and 17.5 mW, plus about 4 mW for the larger
macros' access energy at one write and one read a cycle, and about 4.5 mW
for the 1,057 more delay cells of the leaf balance at 4.3 uW each.
