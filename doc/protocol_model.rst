Protocol models
===============

Two Murphi models check the ordering rules of the scheduler at the
smallest sizes at which requests collide. The channel model covers the
words on the request, command and status channels and the credit loop
between the pick and the east buffer. The pipeline model follows one
request cycle by cycle from the tag unit to the pick, with the tag table,
*V*, the bank queues, the windows, the bank timers and the credits. Both
are explicit-state models and are checked exhaustively by Rumur (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and
run on 4 threads.

The models stand for the interface specification (*Hailstone-SCHED
interface*) and for the RTL where the specification leaves a latency
open. Each model carries its own reference rule and compares the modelled
hardware with it in every cycle.

Running the models
------------------

``make model`` at the top level runs ``make -C model/murphi all``. The
models run outside CI. Build products and logs go to ``build/murphi``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - runs
   * - ``all``
     - the channel model and the pipeline model in their main
       configurations; each must report no error
   * - ``variants``
     - the other configurations listed under `Results`_; each must report
       no error
   * - ``mutants``
     - every line of ``mutants.txt``: a model with one rule removed, which
       must fail with the given message

``run.sh`` builds and runs one configuration and prints one ``PASS`` or
``FAIL`` line with the state count and run time. A run fails when a tool
is missing, when a model that should pass reports an error, and when a
mutant does not fail with its expected message. Sizes and rules are
selected with preprocessor switches (``-DNAME_VALUE=n`` for sizes).

Channel model
-------------

One rule fires per clock cycle. Its parameters are the word offered on the
request channel, the pick and the two ready inputs, so every arrival,
every choice of pick and every ``cmd_ready`` and ``sts_ready`` pattern is
explored. The pick is left open: in every cycle any window entry that the
ordering rules allow may issue, or none, so tags and timers are not
modelled. The receivers at the three channels treat every word that they
do not expect as an error.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - size
     - as in the design
   * - sources, banks
     - 2, 2
     - source 0 reads, source 1 writes
   * - queue per bank, window
     - 2, 1
     - 64 and 1 in the design; the queue-full flag is set at 2
   * - input register
     - 1 word
     - ``req_ready`` from a register, with the rule of the RTL: low while
       the head cannot leave, and for one cycle after a configuration read
       or a request to a full bank or to a bank one short while the head
       goes to it
   * - tag stage
     - 1 word
     - reads ``INC``; a configuration write takes effect when it leaves
       the input register
   * - credits, east buffer
     - 4, 4 entries
     - as built; departure pulse registered, carrying the bank
   * - status register
     - 1 word
     - read-back ahead of a pending queue-full word
   * - configuration registers
     - ``INC`` (1 bit), ``STS_CTRL``
     - ``STS_CTRL`` resets to 1
   * - traffic
     - 2 requests per source, 2 configuration words
     - words at any cycle, any order

With two banks the credits never run out, because a bank has at most one
command between its pick and its departure. The five-bank configuration
(one source, a queue of one per bank, six requests sent to the banks in
turn) uses up the four credits and was seen to reach a cycle with no
credit left.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - failing condition
   * - no loss or duplication
     - the requests outstanding per source and bank differ from the words
       held in the block; a command arrives with no request outstanding
   * - order per source and bank
     - a pick of an entry with an older live request of its source and
       bank; a command on the channel ahead of an older one of its source
       and bank
   * - configuration order
     - a request tagged with an ``INC`` other than the one written last
       before it on the channel; a read-back value other than that
   * - status words
     - a read-back with no read outstanding; a queue-full word equal to
       the last one received
   * - handshakes
     - a word accepted while the input register cannot take it; a word
       loaded over a busy status register; a pick into a full east buffer;
       a departure pulse for a bank with no command waiting or with every
       credit free; two commands of one bank between pick and departure
   * - deadlock
     - see `Deadlock check`_

Pipeline model
--------------

One rule fires per clock cycle, with the word offered on the request
channel and ``cmd_ready`` as its parameters. The model holds the input
register, the tag stage, the last-tag table with its sweep, *V*, per bank
the count, the SRAM queue, the staging register, the refills in flight,
the window with a registered row-hit bit per entry, the open row, the four
timers, the issued-last-cycle and waiting flags and the registered offer,
and at the east side the credit counter, the payload stage, the east
buffer and the departure pulse.

The input register and the tagging cycle are folded into one stage, so
the tag is formed, and the count checked, in the cycle in which the
request leaves the input register. From there the timing is that of the
specification: enqueue in the next cycle, in the window from the cycle
after, offered in that cycle for the following one. The offers are formed
from registered state only. Like the RTL, the pick takes a bank as free
and a credit as available in the cycle of the departure pulse. A refill
whose slot is freed by a pick in cycle *t* is in the window from cycle
*t* + 5. The last-tag table is written one cycle after the tag is formed,
as the table bypass implies, and a request of the same source in that
cycle takes the tag from the bypass.

*V* holds while a window holds an entry more than *H* below it, or keeps
one: an entry that issued and left its window empty while its bank still
held a request stays in the hold test, with its tag, until the bank's next
entry lands.

Tags are kept relative to *V*: when *V* advances, every stored tag drops
by one, so *V* itself is not part of the state. The queued tags are kept
as true offsets, and the modelled hardware sees them modulo 32. The table
holds the 5-bit value only.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - value
     - note
   * - sources, banks, rows
     - 2, 2, 2
     - source 0 reads with ``INC`` 1 and a burst of 1; source 1 writes with
       ``INC`` 1 and a burst of 2 (tag step 2, *g* = 1). Each source uses
       its own row; other row modes below
   * - window, SRAM queue, staging
     - 1, 3, 1
     - per bank; the SRAM queue holds the queue limit less the window
   * - queue limit
     - 4
     - counted from leaving the input register to the pick
   * - refill
     - 3 stages
     - in the window 5 cycles after the pick that frees the slot
   * - credits, east buffer
     - 1, 1
     - 2 in a variant. With two banks the credits run out only when
       there is one
   * - tag space, half
     - 32, 16
     - 5-bit tags
   * - LEAD, *H*, sweep
     - 3, 2, 4
     - 2 x LEAD + H + 1 = 9, below the half space; *H* = 2 keeps a
       bypassed entry from arriving more than *H* behind *V*, which the
       RTL relies on
   * - ``V_PRESCALE``
     - 0
     - *V* may advance every cycle
   * - timer reloads
     - ``T_ACT`` 5, ``T_RD_PRE`` 1, ``T_WR_PRE`` 3, ``T_RD_RD`` 0,
       ``T_RD_WR`` 2, ``T_WR_RD`` 2, ``T_WR_WR`` 1, ``T_BURST`` 1
     - ``T_ACT`` exceeds the shortest spacing of two commands to one bank
       (4 cycles), so the hold of the timers is checked; a reload of 0 lets
       a bank issue again as soon as its command departs
   * - traffic
     - 3 requests of source 0, 2 of source 1
     - at any cycle, to either bank; ``cmd_ready`` free in every cycle

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - failing condition
   * - order per source and bank
     - every request carries the number of older live requests of its
       source and bank; a pick of a request for which it is not 0
   * - no loss or duplication
     - the count of a bank differs from the requests it holds; a refill
       lands without a reserved slot; the window, SRAM queue or east
       buffer overruns; the credits, the waiting flags and the east side
       disagree
   * - finish tags
     - a tag formed from the 5-bit table, with its bypass and sweep,
       differs modulo 32 from the formula evaluated with the true last tag
   * - span of live tags
     - two live tags more than ``SPAN`` apart, a live tag more than
       ``BELOW`` below *V*, or a live tag half the tag space or more from
       *V* (``SPAN`` is 15 and ``BELOW`` is LEAD + *H* + 1 = 6 unless set)
   * - lowest eligible
     - the pick, formed from the offers registered a cycle earlier,
       differs from the eligible entry with the lowest tag, by the rule of
       the specification evaluated in the cycle of the pick, or a pick is
       made or missed against that rule
   * - row-hit bits
     - a registered row-hit bit differs from the open row
   * - bypass behind *V*
     - an entry that bypasses into the window arrives more than *H* below
       *V*
   * - command spacing
     - ghost timers, loaded at each transfer with the reloads of the
       transferred command, show a later command of the bank on the
       channel sooner than the reload
   * - deadlock
     - see `Deadlock check`_

Deadlock check
~~~~~~~~~~~~~~

Rumur proves liveness properties too slowly at these sizes, so a potential
is used instead: the stages that the words in the block still have to
pass. With no new words and every ready input high, the potential can only
fall. From every reachable state the model runs forward in that way, with
the first allowed entry picked in the channel model, and the potential
must fall within 16 cycles (8 in the channel model). Every state on that
path is itself reachable and checked, so every state drains.

Results
-------

All runs below were made with ``make all variants`` at a window depth of
1, with the checker on 3 threads. The times are those of the checker
alone. Generating and compiling each verifier takes about another minute
and a quarter.

.. list-table::
   :header-rows: 1
   :widths: 28 42 14 8 8

   * - run
     - configuration
     - states
     - time
     - result
   * - ``channels``
     - main configuration
     - 1,838,808
     - 134 s
     - no error
   * - ``pipeline``
     - main configuration
     - 2,451,209
     - 82 s
     - no error
   * - ``channels_five_banks``
     - one source, 5 banks, queue of 1, six requests to the banks in turn; the credits run out
     - 1,336,979
     - 119 s
     - no error
   * - ``pipeline_one_row``
     - both sources on row 0 (row-hit read beside row-hit write)
     - 2,304,233
     - 79 s
     - no error
   * - ``pipeline_alternate_rows``
     - source 0 alternates between rows 0 and 1
     - 2,158,674
     - 73 s
     - no error
   * - ``pipeline_two_credits``
     - 2 credits, 2 requests per source
     - 493,954
     - 15 s
     - no error
   * - ``pipeline_one_bank``
     - traffic to bank 0 only, queue of 8 with an SRAM queue of 7, 4 requests per source
     - 5,360,932
     - 214 s
     - no error
   * - ``pipeline_no_refill_term``
     - bypass without the refills-in-flight term
     - 2,451,209
     - 87 s
     - no error
   * - ``pipeline_no_issued_flag``
     - two credits, without the issued-last-cycle flag
     - 493,954
     - 15 s
     - no error

The channel model reaches the same 1,838,808 states as it did with a
window of 2. ``pipeline_no_refill_term`` reaches the same states as the main
configuration, because at depth 1 a refill in flight holds the only window
slot and the bypass waits for it anyway.

At a window depth of 2, the pipeline model with three requests from each
source took 10,098,205 states and 316 s with no error. It is left out of
the targets because it runs past five minutes, and it was not repeated at
depth 1.

The largest distance between two live tags that the pipeline model reaches
in its main configuration is 6 (``-DSPAN_VALUE=5`` fails, 6 passes, 85 s),
against 2 x LEAD + H + 1 = 9 and the half space of 16. No live tag falls
more than 5 below *V* (``-DBELOW_VALUE=5`` passes, 2,451,209 states), against
the bound of LEAD + *H* + 1 = 6 that the main configuration checks and
that the model without the kept entry breaks.

Mutants
-------

Each mutant removes one rule, or reads one rule differently, and must fail
with the message given. The counterexample traces are in
``build/murphi/NAME.log``. Six mutants marked "depth 2" run with a window
of 2 (``-DDEPTH_VALUE=2``), because at a depth of 1 the rule that they
remove has no effect:

* the offer by tag, the arriving refill in the offer, the stale-miss
  exception and the timing of the row-hit bit all concern a second entry
  beside the one that issues or lands, and a window of 1 never holds one;
* the refills-in-flight term of the bypass is implied by the slot
  reservation, since a refill in flight takes the only slot;
* the staging priority needs a stream of enqueues to one bank that lasts
  from one refill read through the landing and pick of that refill to the
  next refill, longer than the eight requests of the one-bank
  configuration at depth 1.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - rule removed
     - first failure
   * - ``channels_config_at_accept``
     - a configuration write takes effect when it is accepted, not when it leaves the input register
     - a request ahead of it is tagged with the new ``INC``
   * - ``channels_read_ignores_busy``
     - a configuration read leaves the input register while the status register is busy
     - status word lost
   * - ``channels_ready_ignores_one_short``
     - ``req_ready`` looks only at full banks, not at a bank one short with the head going to it
     - word lost at the input register
   * - ``channels_pulse_without_bank``
     - the departure pulse does not carry the bank; the last bank found waiting is released
     - two commands of one bank between pick and departure
   * - ``channels_east_depth_3``
     - east buffer of 3 entries behind 4 credits (five-bank configuration)
     - east buffer overrun
   * - ``pipeline_offer_by_tag``
     - R2 (depth 2): a bank offers its lowest tag whatever its eligibility, and the pick drops an ineligible offer
     - lowest-eligible rule (no pick although a row hit is eligible)
   * - ``pipeline_credit_without_pulse``
     - a returned credit is usable one cycle after the departure pulse
     - lowest-eligible rule
   * - ``pipeline_bank_free_without_pulse``
     - a bank is free one cycle after its departure pulse (two credits)
     - lowest-eligible rule
   * - ``pipeline_offer_ignores_arriving_refill``
     - (depth 2) the offer does not see a stale row miss that lands at the next edge
     - lowest-eligible rule (a row hit issues beside the stale miss)
   * - ``pipeline_stale_miss_even_blocked``
     - (depth 2) a stale miss behind an older entry of its own source blocks hits too (alternating rows)
     - progress check: hit and miss block each other
   * - ``pipeline_no_reservation``
     - R3 as reviewed: a refill reserves no slot, and the bypass ignores staging and refills
     - window overrun when the refill lands
   * - ``pipeline_no_refill_term_slow_refill``
     - (depth 2) bypass without the refills-in-flight term, refill of 5 stages
     - lowest-eligible rule (a bypassed write about to issue ahead of an older write of its source)
   * - ``pipeline_refill_first``
     - S3 (depth 2): with staging full and another enqueue, the refill keeps the port (one-bank configuration)
     - staged request lost (bank count)
   * - ``pipeline_stale_hit``
     - (depth 2) the row-hit bit of an entry that lands is formed against the row before the edge
     - row-hit bit differs from the open row
   * - ``pipeline_no_table_bypass``
     - back-to-back requests of one source read the table, not the bypass
     - finish tag differs from the formula
   * - ``pipeline_sweep_wins``
     - the sweep wins over a tag update of the same source
     - finish tag differs from the formula
   * - ``pipeline_no_sweep``
     - no sweep
     - finish tag differs from the formula (last tag taken as ahead of *V* across the wrap)
   * - ``pipeline_no_v_hold``
     - *V* never holds
     - a live tag half the tag space below *V*
   * - ``pipeline_no_hold_after_issue``
     - an issued entry that leaves its window empty drops out of the hold test of *V* at once
     - a live tag more than LEAD + *H* + 1 below *V*
   * - ``pipeline_no_lead``
     - R5: no clip at *V* + LEAD (source 1 with ``INC`` 4)
     - a live tag half the tag space above *V*
   * - ``pipeline_no_timer_hold``
     - the timers count while the command waits in the east buffer
     - two row misses to one bank on the channel closer than ``T_ACT``
   * - ``pipeline_span_5``
     - none; ``SPAN`` set to 5
     - two live tags 6 apart

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - left out
     - why, and where it is covered
   * - 16 banks, 16 sources, full queue and tag widths
     - state space; the sizes are the smallest at which the rules interact
   * - long traffic
     - the pipeline model sends 5 requests and the channel model 6 words
       in all (three per source in a pipeline run by hand). Behaviour that
       needs a longer burst is checked with the one-bank configuration
       (capacity 8) or not at all
   * - one source with two rows and a read and a write
     - in the main configuration the row and the direction follow the
       source; the one-row and alternating-row configurations cover a row
       hit read beside a row hit write and a miss behind a hit of its own
       source
   * - tags and timers in the channel model, status and configuration
       in the pipeline model
     - each is in the other model
   * - refill latency other than the specified one
     - only for the bypass rule, at depth 2: with a refill of 5 stages the unmutated
       model passed (1,648,458 states, 47 s, run by hand) and the mutant
       above fails
   * - a window of 2 in the main configurations
     - the design's depth is 1; the rules that need a second entry are
       checked by the six depth-2 mutants above, and the RTL keeps the
       depth as a parameter
   * - ``V_PRESCALE`` above 0, configuration writes of timers, resets,
       BIST and the TAP
     - not modelled; the testbench covers them
   * - throughput and latency
     - not measured; the testbench figures cover them

Decisions taken in the models
-----------------------------

* The queue count starts when a request leaves the input register, as
  the specification now states.
* With no enqueue, a refill read goes before a staged write, as in the
  RTL. The staged word is younger than every word in the SRAM queue, so
  the order of the two does not matter.
* The row-hit bit of an entry that enters the window is formed against
  the open row as it is after the edge, so that an entry that lands in the
  cycle of a row miss in its bank gets the new row.
* An entry is eligible from the second cycle in which it is in the window
  (the specification's "was already in the window in cycle *t* - 1").
* The stale-miss rule counts every miss in the window, including one
  that lands in the cycle, and the offer looks at the arriving refill to
  follow it, as the RTL does.

Findings
--------

At a window depth of 2 no run of the models found a fault in the rules
that the specification states. At a depth of 1 the rule for the hold of
*V* was short, as finding 8 says. The runs gave the following results.
Findings 2, 4, 5 and 6 concern a second window entry and hold at depth 2
only.

1. The issued-last-cycle flag adds nothing in this design. A bank that
   issues in cycle *t* waits for its departure until cycle *t* + 3 at
   the earliest, and the waiting flag already makes it ineligible. With
   the flag removed the two-credit configuration passes. The flag guards
   against a shorter east path.
2. The refills-in-flight term of the bypass condition adds nothing at the
   specified refill timing, because the slot reservation and the wait for
   the departure keep a bypassed entry from becoming eligible before the
   refill. It becomes necessary when a refill takes two cycles longer
   (five stages): then a bypassed write would issue ahead of an older write of
   its source that is still landing. The staging term is implied by the
   other two in every case: the staging register only holds a word while
   the SRAM queue holds one or a refill is in flight, which the model
   checks as an invariant.
3. The staging priority matters only with a burst of enqueues to one bank
   while a slot frees. The model needed one active bank with a queue of 8
   to reach it. Without the priority a staged request is lost.
4. The exception in the stale-miss rule (a miss behind an older entry of
   its own source does not block hits) is needed: without it a row hit
   and a younger row miss of the same source in one bank block each other
   for ever.
5. A refill that lands as a stale row miss must block the hits of its bank
   from its first cycle in the window, which needs the offer to look at
   the arriving refill, as the RTL does.
6. A registered row-hit bit must be formed against the row that is open
   after the edge, because an entry can land in the cycle in which its
   bank issues a row miss.
7. The specification's timing of the credit and of the bank release is
   the one that the RTL has: both are free in the cycle of the departure
   pulse, the cycle after the transfer edge. A model that frees either one
   cycle later is caught by the lowest-eligible check.
8. At depth 1 every pick empties the bank's window until the refill lands,
   and *V* ran on in those cycles. The depth-1 model without the kept
   entry passed the span check at this size, because its five requests
   never brought a tag 16 below *V*, but it fails the tighter bound of
   LEAD + *H* + 1 below *V*. The kept entry was added to the
   specification, the RTL and both reference models, and the main
   configuration now checks that bound.

*Hailstone-SCHED interface* now states three points exactly that it left
open. Its section "Candidate windows and eligibility" gives the first cycle
in which a window entry is eligible and the cycle from which the credit and
the bank of a transferred command can be used again. Its sections
"Configuration registers" and "Where requests meet" give the first pick
that uses a timer reload from a configuration write. Neither model covers
that write.

Test scenarios
--------------

Each counterexample above gives a directed test. The outcome is that of
the design as specified. Six scenarios need a second window entry and
apply at a window depth of 2 only: ``r2_miss_ahead_of_hit``,
``stale_refill_blocks_hits``, ``stale_miss_own_source``,
``r3_second_slot_free``, ``staging_burst`` and ``rowhit_at_miss_edge``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - name
     - setup
     - expected outcome
   * - config_write_order
     - A request of source *s*, a configuration write of ``INC[s]`` and a second request of *s*, back to back on the channel.
     - The first request is tagged with the old increment and the second with the new one.
   * - read_behind_busy_status
     - ``STS_CTRL`` = 1 and ``sts_ready`` low, a bank filled to 64 so that a queue-full word waits in the status register, then a configuration read and two requests.
     - ``req_ready`` falls after the read, the read waits, and after ``sts_ready`` rises the queue-full word and then the read-back leave; no word is lost.
   * - one_short_back_to_back
     - ``cmd_ready`` low, a bank filled to 62, then three requests to it back to back and one to another bank.
     - The 64th enters, ``req_ready`` falls for the next one, which waits at the head until a pick; the request to the other bank waits behind it; nothing is lost.
   * - departure_per_bank
     - Commands to two banks picked close together with ``cmd_ready`` toggled so that they leave one cycle apart.
     - Each bank issues again only after its own command has left; the east buffer never holds two commands of one bank.
   * - credits_used_up
     - Requests to five banks with ``cmd_ready`` low until four commands are in the east buffer, then ``cmd_ready`` high for one cycle.
     - No pick while no credit is free; the fifth command is picked in the cycle after the transfer edge.
   * - r2_miss_ahead_of_hit
     - In one bank a row miss held by ``T_ACT`` ahead of a row hit read of another source with an equal or higher tag (``T_RD_RD`` 0), and a higher tag in another bank.
     - The row hit issues as soon as its timer allows, ahead of the other bank.
   * - credit_returns_at_transfer
     - All four credits in use with ``cmd_ready`` low and an eligible entry waiting, then one transfer at edge *e*.
     - The entry is picked in cycle *e*.
   * - bank_free_at_transfer
     - ``T_RD_RD`` = 0, two reads of one source to one bank (row hits), ``cmd_ready`` low after the first pick, then high.
     - The second read is picked in the cycle that follows the first one's transfer edge.
   * - stale_refill_blocks_hits
     - A bank with a row hit waiting, and a row miss of another source in the SRAM queue whose tag falls more than *H* below *V* before it is refilled.
     - From the cycle in which the miss enters the window no row hit of the bank issues until the miss has issued.
   * - stale_miss_own_source
     - One source sends a row hit and then a row miss to one bank; the miss's tag falls more than *H* below *V* while the hit waits for its timer.
     - The hit issues first, then the miss; nothing stalls.
   * - r3_bypass_during_refill
     - One source sends to one bank so that one request goes to the SRAM queue, a pick frees a slot, and the next request of the source arrives while the refill is in flight.
     - The new request does not bypass; the commands of the source leave in channel order.
   * - r3_second_slot_free
     - As above, with the second window entry picked three cycles after the pick that started the refill, and the next request arriving in that cycle.
     - The new request waits behind the refill; order is kept.
   * - staging_burst
     - One bank with two requests in its window and two in its SRAM queue, then one request to it in every cycle while its window entries are picked.
     - Staged writes take the port while the stream lasts; no request is lost; the refills resume when the stream pauses.
   * - rowhit_at_miss_edge
     - A request enters the window of a bank in the cycle in which the bank issues a row miss to another row; the request is for the newly opened row.
     - The request issues as a row hit (``cmd_activate`` low) and no earlier than the hit timers allow.
   * - tag_back_to_back
     - Two requests of one source in consecutive cycles.
     - The second tag is the first plus ``INC[s]`` x (burst + 1), unless clipped at *V* + LEAD.
   * - sweep_meets_tag
     - A source idle until its last tag is more than 1024 below *V*, then a request of it tagged in the cycle in which the sweep visits it, and another two cycles later.
     - The second tag follows the first as in ``tag_back_to_back``.
   * - idle_source_wrap
     - ``V_PRESCALE`` = 0, a source idle for more than 2048 cycles, then one request of it.
     - Its tag is *V* + ``INC[s]`` x (burst + 1).
   * - v_holds_for_stuck_entry
     - An entry kept in its window (``cmd_ready`` low, credits used up) while *V* runs.
     - *V* stops once the entry is more than 256 below it; every live tag stays within the bound of the specification.
   * - lead_clip
     - A source with ``INC`` 63 and a burst of 8 sends a request in every cycle.
     - Its tags stop at *V* + 768; the span bound holds and ``req_ready`` stays high.
   * - kept_entry_holds_v
     - Reloads at their minimum. Bank 5 holds a request at *V* + 768 and 63 requests tagged near *V* behind it while ``cmd_ready`` is low, until *V* stops. Then ``cmd_ready`` high, a source at *V* + 768 sending to other banks, and after bank 5's 21st command a burst of 18 requests to bank 5.
     - Every window of bank 5 that empties keeps *V* held while the issued entry is more than *H* below it; no two live tags differ by more than 1793.
   * - timer_hold
     - A row miss to bank *b*, ``cmd_ready`` low for longer than ``T_ACT``, then a row miss to *b* for another row.
     - The two commands reach the port at least ``T_ACT`` cycles apart.
