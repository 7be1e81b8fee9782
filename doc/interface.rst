Hailstone-SCHED interface
=========================

Hailstone-SCHED takes memory requests from 16 sources, gives each a finish
tag on a virtual clock, queues it in the queue of its bank and issues one
command per cycle to the command generator. Of the commands that the DRAM
timing allows in a cycle, the one with the lowest finish tag issues. This
document gives everything that can be seen at the block's ports and in its
registers. All times are in cycles of ``core_clk`` unless stated otherwise,
and cycle *n* is the cycle that follows rising edge *n*.

Configurations
--------------

The block is built in two configurations, which differ only in the depth
*D* of the bank queues and in how software identifies them. Everything
else in this document holds for both, with *D* where a figure depends on
the depth.

.. list-table::
   :header-rows: 1

   * - configuration
     - bank queue depth *D*
     - ``VERSION``
     - ``IDCODE``
   * - ``hailstone_sched``
     - 64
     - 0x5C02
     - 0x2A5C0001
   * - ``hailstone_sched_q256``
     - 256
     - 0x5C22
     - 0x2A5C2001

Bits 5:4 of ``VERSION`` and bits 13:12 of ``IDCODE`` (the low bits of the
part number) hold log2(*D* / 64). The memory test runs over *D* words of
every SRAM.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - scheduler clock, 160 MHz in releases 2.x and 3.x (140 MHz in releases 1.x)
   * - ``core_rst_n``
     - in
     - 1
     - scheduler reset, active low, asserted asynchronously
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request channel handshake (west edge)
   * - ``req_op``
     - in
     - 2
     - 0 read, 1 write, 2 configuration write, 3 configuration read
   * - ``req_source``
     - in
     - 4
     - source number
   * - ``req_rank``, ``req_bank``
     - in
     - 1, 3
     - rank and bank; together the bank number *b* = rank x 8 + bank
   * - ``req_row``
     - in
     - 16
     - row; configuration write data
   * - ``req_col``
     - in
     - 10
     - column; bits 5:0 are the configuration register address
   * - ``req_burst``
     - in
     - 3
     - burst count minus one
   * - ``req_tag``
     - in
     - 8
     - request tag, returned with the command or the read-back
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1, 1
     - command channel handshake (east edge)
   * - ``cmd_rank``, ``cmd_bank``, ``cmd_row``, ``cmd_col``
     - out
     - 1, 3, 16, 10
     - the request's address
   * - ``cmd_write``
     - out
     - 1
     - 1 for a write
   * - ``cmd_activate``
     - out
     - 1
     - 1 for a row miss: the command generator precharges the bank if a
       row is open, then activates ``cmd_row`` ahead of the access
   * - ``cmd_burst``, ``cmd_source``, ``cmd_tag``
     - out
     - 3, 4, 8
     - copied from the request
   * - ``sts_valid``, ``sts_ready``
     - out, in
     - 1, 1
     - status channel handshake (north edge)
   * - ``sts_data``
     - out
     - 32
     - status word
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port; ``trst_n`` is active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable; test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - scan chains 0 to 7 on ``core_clk``, chain 8 on ``tck``

Every channel transfers a word on a rising edge at which both ``valid``
and ``ready`` are high. A sender holds ``valid`` and the payload until
the transfer. In functional use ``scan_en`` and ``test_mode`` are held
low. ``tdo`` changes on the falling edge of ``tck`` and is low when not
shifting.

Request channel
---------------

A request is accepted at the edge that transfers it on the request
channel. The block accepts at most one request or configuration packet per
cycle, and ``req_ready`` comes straight from a register. Requests and
configuration packets take effect in the order of the channel.

A read or write request joins the queue of bank *b*. A bank queue holds at
most *D* requests, counted from the edge that moves a request out of the
input register (edge 1 of the request, see `Pipeline`_) to the edge that
picks its command. A request for a full bank waits in the input register,
and the requests behind it wait too. The block never drops a request.

``req_ready`` is set at each edge from the cycle before it. It is low
for one cycle after an edge at which the input register kept its word,
and for one cycle after an edge that accepted a word that might not move
on: a configuration read (the status register may be busy), or a request
for a bank that held *D* requests, or *D* - 1 while the word leaving the input
register at that edge went to the same bank. The count is the one held
before that edge, whatever the edge picks, and a request waiting for a
full bank moves at the edge after the one that picks a request of its
bank. A request offered in a cycle
with ``req_ready`` high is therefore always accepted at the next edge.

Finish tags and virtual time
----------------------------

Finish tags, the virtual time *V* and the last tags are 12-bit numbers
taken modulo 4096. A tag *a* is lower than a tag *b* when bit 11 of
(*a* - *b*) mod 4096 is set. Equal tags are neither.

Each source *s* has an increment ``INC[s]`` (a configuration register) and
a last tag ``last[s]``. A request of source *s* with burst field *k* gets
the finish tag

   F = min(max(last[s], V) + INC[s] x (k + 1), V + LEAD), with LEAD = 768,

where max and min follow the wrap order above, and then ``last[s]`` = F.
*V* is read in the cycle in which the tag is formed (cycle 1 of the
request, see `Pipeline`_). Two requests of one source in consecutive
cycles are tagged as if one followed the other in the table.

*V* starts at 0 after reset. It advances by one every ``V_PRESCALE`` + 1
cycles, except in a cycle in which any candidate window (see below) holds
an entry whose tag is more than *H* = 256 below *V*. The prescaler counts
on through a held cycle, whose step is lost. A write of ``V_PRESCALE``
does not restart it, and *V* next advances when the count reaches the new
value or more. For this test, an
entry that issues and leaves its window empty while its bank still holds
a request (one that joins the bank at the edge of the pick counts) is
kept until the bank's next entry enters the window. A sweep
visits one source per cycle, in turn from 0 to 15, and sets ``last[s]`` to
*V* - 1024 when ``last[s]`` lies more than 1024 below *V*. When a request
of the visited source is tagged in the same cycle, the tag wins.

Span of live tags
~~~~~~~~~~~~~~~~~

A tag is live from the cycle in which it is formed to the edge that picks
its command. Every two live tags differ by at most
2 x LEAD + H + 1 = 1793, under the half space of 2048, so the wrap order
above is a true order among live tags. The argument, with *V_c* the value
of *V* when a tag is formed:

1. Every tag satisfies *V_c* <= F <= *V_c* + LEAD, because max(last, V)
   is at least *V* and the result is clipped at *V* + LEAD.
2. *V* never decreases, so every live tag is at most *V* + LEAD at any
   time.
3. Let *E* be a live entry. While *E* is live, its bank's window holds
   *E*, or holds or keeps an entry *W* that was tagged no later than *E*,
   because bank queues are first in, first out. The only exception is the
   two cycles before *E* enters an empty bank's window directly, and there
   *V* - *F_E* <= 2. Every such *W* has *F_W* <= *V_c(W)* + LEAD <=
   *V_c(E)* + LEAD <= *F_E* + LEAD. *V* advances only while that entry is
   at most *H* below it, so *V* - *F_E* <= LEAD + *H* + 1.

From 2 and 3, any two live tags lie within LEAD + (LEAD + H + 1). The
kept entry is needed because a bank's window is empty for four cycles in
every refill gap. Without it *V* would run on in each gap, up to *D* - 1
times for an entry at the back of a full queue, and the span would pass
2048. The argument does not depend on *D*: step 3 holds for any number of
refill gaps, so the span stays within 1,793 at 256 words too.
The clip keeps every finish tag within LEAD above *V* whatever
``last[s]`` holds. The sweep serves fairness instead: it keeps
``last[s]`` within 1024 + 16 below *V*, so that max(last, V) is taken
within the half space and a source idle for a long time is not tagged as
if it had run far over its rate.

Candidate windows and eligibility
---------------------------------

The oldest request of each bank is held in its candidate window
(``WINDOW_DEPTH`` = 1). A request enters the window directly (a bypass)
when its bank's queue holds nothing outside the window and the slot is
free in its enqueue cycle. The slot of an entry picked in cycle *t* is
free from cycle *t* + 1, so a request enqueued in cycle *t* goes to the
SRAM queue. Otherwise a request waits in the bank's SRAM queue and enters
in order as the slot frees. The SRAM has one port. A refill takes it
ahead of a single enqueue, which waits in the tile's staging register,
but when the staging register is full and another enqueue arrives, the
staged write takes the port and the refill waits. A stream of requests to
one bank in every cycle therefore holds its refills back until the stream
pauses (at the latest when the bank is full). A refill whose slot is
freed by a pick in cycle *t* is in the window from cycle *t* + 5 and can
be picked from cycle *t* + 6. It reads the SRAM in cycle *t* + 1, or in
the first later cycle in which no staged write takes the port, and is in
the window four cycles after that read. Each enqueue to the same bank that
writes a staged word in the meantime delays it by one more cycle.

A bank whose next request comes from its SRAM queue therefore issues at
most once every six cycles, and with every reload at its minimum exactly
that often. A bank whose requests bypass can issue once every three
cycles, since it waits for the transfer of its previous command. With
*N* banks that all work from their queues, the block issues
min(1, *N* / 6) commands per cycle.

An entry is a row hit when the bank has an open row equal to the entry's
row, and a row miss otherwise.

An entry is eligible in cycle *t* when all of these hold:

* it was already in the window in cycle *t* - 1;
* its bank did not issue a command in cycle *t* - 1;
* every command that its bank issued has transferred on the command
  channel at edge *t* or earlier;
* for a row hit: the bank's RD timer is 0 for a read, and its WR timer is
  0 for a write;
* for a row miss: the bank's ACT timer is 0, and its PRE timer is 0 if a
  row is open.

In each cycle with a free command credit, the eligible entry with the
lowest tag issues. Ties go to the lower bank number. A bank issues its
requests in the order of the request channel, because its window holds
one entry. Issuing opens the entry's row in its bank and loads the bank's
timers. The block holds four command credits, one for each entry of the
east buffer. An issue takes one, and a command that transfers on the
command channel at edge *e* returns its credit for a pick in cycle *e*.

The RTL keeps the window depth as a parameter. With a depth above 1 an
entry is also ineligible while an older entry of its own source is in the
window, a row hit is also ineligible while the window holds a row miss
whose tag is more than *H* below *V* and that is free of older entries of
its own source, and ties within a bank go to the older entry. At a depth
of 1 these conditions never apply. Above it a bank's window holds several
entries, so requests of different sources to one bank may leave out of
channel order, and a bank fed from its queue can issue more often than
once in six cycles.

Bank timers
~~~~~~~~~~~

Each bank has four timers of 7 bits. An issued command loads them as
follows, where *g* = (burst count - 1) x ``T_BURST``. Timers not named
keep counting.

.. list-table::
   :header-rows: 1

   * - command
     - ACT
     - PRE
     - RD
     - WR
   * - read, row hit
     - (counts)
     - ``T_RD_PRE`` + *g*
     - ``T_RD_RD`` + *g*
     - ``T_RD_WR`` + *g*
   * - write, row hit
     - (counts)
     - ``T_WR_PRE`` + *g*
     - ``T_WR_RD`` + *g*
     - ``T_WR_WR`` + *g*
   * - read, row miss
     - ``T_ACT``
     - ``T_RD_PRE`` + *g*
     - ``T_RD_RD`` + *g*
     - ``T_RD_WR`` + *g*
   * - write, row miss
     - ``T_ACT``
     - ``T_WR_PRE`` + *g*
     - ``T_WR_RD`` + *g*
     - ``T_WR_WR`` + *g*

A timer counts down by one per cycle to 0. A bank's timers stop while its
issued command waits in the east buffer and resume in the cycle after the
command transfers. The spacing that the command generator sees between
two commands to one bank is therefore never less than the reload that the
first one set, whatever ``cmd_ready`` does. ACT bounds activate to
activate, PRE bounds the last access to the next row miss (read to
precharge, or write recovery), and RD and WR bound row hits.

Command channel
---------------

An issued command enters the four-entry east buffer in the cycle after
its pick and is offered on the command channel in the next cycle. Commands
leave in issue order. ``cmd_ready`` acts only on the buffer, so back
pressure costs no command and duplicates none. With ``cmd_ready`` high the
buffer never holds a command for more than one cycle, and a command picked
in cycle *t* transfers at edge *t* + 3.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - request held in the west input register (accepted at edge 0)
   * - 1
     - finish tag formed, bank queue counted
   * - 2
     - enqueue: written into the window, or into the SRAM queue
   * - 3
     - in the window; the bank offers its candidate for cycle 4
   * - 4
     - pick among the 16 offers; timers and credit updated at edge 5
   * - 5
     - payload into the east buffer
   * - 6
     - offered on the command channel; transferred at edge 7

A request accepted at edge 0 into an empty bank whose timers are 0, and
whose tag is the lowest live tag, therefore leaves at edge 7 with
``cmd_ready`` high. The limit is 10. A request for a bank that still holds
a request waits for it, and takes the SRAM path if it reaches its enqueue
cycle before the slot is free. The block accepts one request and issues
one command per cycle when the traffic spreads over enough banks to cover
the timers and the refill gap of six cycles (see `Candidate windows and
eligibility`_).

Configuration registers
-----------------------

A configuration write (``req_op`` = 2) writes ``req_row`` into the
register at address ``req_col[5:0]``. It takes effect for every request
after it on the channel. A timer reload or ``T_BURST`` written by a
configuration write accepted at edge *a* is used by every command picked
in cycle *a* + 1 or later, and a command picked in cycle *a* still loads
the old value. A write of ``V_PRESCALE`` or ``STS_CTRL`` accepted at edge
*a* acts from cycle *a* + 1. A configuration read (``req_op`` = 3) returns the
register's value on the status channel. Unlisted addresses read as 0 and
ignore writes. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00 to 0x0F
     - ``INC[s]``
     - 5:0
     - 16
     - tag increment of source *s* per burst
   * - 0x10
     - ``V_PRESCALE``
     - 7:0
     - 0
     - *V* advances every value + 1 cycles
   * - 0x11
     - ``T_ACT``
     - 5:0
     - 7
     - activate to activate, same bank
   * - 0x12
     - ``T_RD_PRE``
     - 5:0
     - 2
     - read to precharge
   * - 0x13
     - ``T_WR_PRE``
     - 5:0
     - 6
     - write recovery, write to precharge
   * - 0x14
     - ``T_RD_RD``
     - 5:0
     - 2
     - read to read
   * - 0x15
     - ``T_RD_WR``
     - 5:0
     - 3
     - read to write
   * - 0x16
     - ``T_WR_RD``
     - 5:0
     - 4
     - write to read
   * - 0x17
     - ``T_WR_WR``
     - 5:0
     - 2
     - write to write
   * - 0x18
     - ``T_BURST``
     - 2:0
     - 2
     - extra cycles for each burst after the first
   * - 0x19
     - ``STS_CTRL``
     - 0
     - 1
     - 1 sends queue-full words
   * - 0x1A
     - ``QUEUE_FULL``
     - 15:0
     - 0
     - read only: queue-full flags, bit *b* for bank *b*
   * - 0x1B
     - ``BIST_STATUS``
     - 1:0
     - 0
     - read only: bit 0 done, bit 1 any fail flag of the memory test
       (see `Memory built-in self-test and TAP`_)
   * - 0x1F
     - ``VERSION``
     - 15:0
     - 0x5C02 at 64 words, 0x5C22 at 256 words
     - read only

Status channel
--------------

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:30
     - bits 29:22
     - bits 21:16
     - bits 15:0
   * - read-back
     - 01
     - request tag
     - register address
     - register value
   * - queue-full flags
     - 10
     - 0
     - 0
     - flag of bank *b* in bit *b*

A bank's queue-full flag is 1 while its queue holds *D* requests, or *D* - 1
with a request for it in the input register. A
queue-full word is sent when the flags differ from those in the last word
sent (all zero after reset) and ``STS_CTRL`` is 1. It carries the flags of
the cycle in which it is loaded for sending, so changes that come and go
while the channel is blocked can merge into one word. A read-back waits
for the status register to be free, and a pending read-back goes before a
pending queue-full word. A configuration read that finds the status
register busy waits in the input register and holds the request channel.
A configuration read leaves the input register at the first edge at which
the status register holds no word and no read-back is pending, and its
read-back is offered from the next edge. A queue-full word is loaded at
the first edge at which the flags differ from the last word sent, the
status register is empty or its word transfers, and no read waits in the
input register or for its read-back.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests of one source to one bank
     - commands in channel order
   * - requests of one source to different banks
     - order free, by tag and bank timing
   * - requests of different sources to one bank
     - channel order at window depth 1; above it, by the rules of
       Candidate windows and eligibility
   * - equal tags in different banks, both eligible
     - lower bank number first
   * - configuration write and a later request
     - the request sees the new value
   * - configuration write of a timer while its bank's commands wait
     - for a write accepted at edge *a*, commands picked in cycle *a* + 1
       or later use the new reload
   * - configuration read and a pending queue-full word
     - read-back first
   * - request to a full bank
     - waits; later requests wait behind it
   * - BIST start with requests queued
     - BIST waits until every queue is empty; no request is accepted
       meanwhile

Memory built-in self-test and TAP
---------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary register, because the block has no pads. The instruction register
captures 0101.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE`` (selected by Test-Logic-Reset)
     - 32 bits, value 0x2A5C0001 at 64 words and 0x2A5C2001 at 256 words
       (version 2)
   * - 1000
     - ``MBIST``
     - 18 bits, below
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

The ``MBIST`` register shifts bit 0 first. At Capture-DR it loads bit 0
with the start bit, bit 1 with done, and bits 17:2 with the fail flags of
SRAMs 15 to 0 (bit 2 is bank 0). The fail flags read as 0 until done is 1.
On the falling edge of ``tck`` in Update-DR the start bit takes bit 0 of
the shifted value, and on the falling edge in Update-IR the instruction
takes the shifted one, as IEEE 1149.1 requires, so an update takes effect
even when ``tck`` stops low in that state. The start bit is cleared by
``trst_n`` and on the falling edge of ``tck`` in Test-Logic-Reset.

The scheduler starts a test when it sees the start bit rise after having
seen it low since its own reset. It then holds ``req_ready`` low, from the
fourth ``core_clk`` edge after the start bit rises, or the fifth where the
synchronizer's first stage misses the change. It waits until every bank
queue is empty, and runs March C- on all 16 SRAMs at once through their
test ports: write 0 upward, read 0 and write 1 upward, read 1 and write 0
upward, read 0 and write 1 downward, read 1 and write 0 downward, read 0,
on all 64 bits of every word. A mismatch sets the SRAM's fail flag. At the
end done rises, every queue is empty and ``req_ready`` returns, 10 x *D* +
18 to 10 x *D* + 21 cycles after the first cycle in which every queue is
empty (658 to 661 at 64 words, 2,578 to 2,581 at 256 words), the longer
where the queues are already empty as the test starts. Done and the flags
hold until the next test starts or a core reset. A rise of the start bit
during a test is ignored. A word already in the input register when the
test starts takes effect first: a request is queued and issues before the
test, and a configuration read is answered. Commands already in the east
buffer leave as usual during the test. A test leaves the open rows as
they were.

Done and the outcome can also be read on the request channel, with a
configuration read of ``BIST_STATUS`` (0x1B) answered on the status
channel. Bit 0 is done, and bit 1 is 1 when any fail flag is set. Like
the flags of the ``MBIST`` register, both read 0 until done is 1, so they
are 0 after a core reset and from the start of a test until its end. The
flags of single SRAMs are read only through the TAP.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves alone
   * - ``core_rst_n``
     - 4 cycles of ``core_clk``
     - every queue, window, timer, open row (every bank's first command
       after it is a row miss), tag table, *V*, configuration register,
       the east buffer, the status channel, a running test and its done
     - the TAP, its instruction and its start bit, and the fail flags,
       which read 0 while done is 0
   * - ``trst_n``
     - 2 cycles of ``tck``
     - the TAP (Test-Logic-Reset, ``IDCODE``) and the start bit
     - the scheduler and a running test

``core_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer, so the scheduler leaves reset at the second
``core_clk`` edge after the pin rises. ``req_ready``, ``cmd_valid`` and
``sts_valid`` are low while the scheduler is in reset and in the cycle
that follows, and a request offered in the first cycle after that is
accepted. ``tdo`` is low while the TAP is in reset. A core reset during a
transfer of a request or command simply ends the channel: the request is
not accepted and the command is not sent. A core reset alone never starts
a test, even with the start bit high, and nor does a TAP reset alone. The
two resets may overlap in any way.

The start bit reaches the scheduler through a two-stage synchronizer
whose stages reset to 1, so that the scheduler sees a low only when the
start bit is really low. Done reaches the TAP through a two-stage
synchronizer on ``tck``.

Scan and test modes
-------------------

With ``test_mode`` high the core reset bypasses its synchronizer, so that
scan has direct control of it. The scheduler then leaves reset as
``core_rst_n`` rises, and ``req_ready`` is high from the first ``core_clk``
edge after. With ``scan_en`` high every scan flip-flop
shifts from ``scan_in`` to ``scan_out`` on its chain's clock, and every
clock gate passes the clock. Scan is inserted in the layout. The RTL ties
``scan_out`` low.

Figures
-------

The testbench measures:

* ``issue_per_cycle`` and ``accept_per_cycle``: commands and requests per
  cycle over a steady window of at least 4,000 cycles in a saturating run
  over all 16 banks with every timer reload at its minimum, ``cmd_ready``
  high and no bank queue full. Limits 1.0 and 1.0.
* ``latency_cycles``: the longest, over every probe, from the edge that
  accepts a request into an empty, ready bank, whose tag is the lowest
  live tag, to the edge that transfers its command, with ``cmd_ready``
  high. Limit 10.
