Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second review of the plan later
added five cases (S1 to S5). Each finding below was fixed in the plan and
the specification as listed. The last column names the testbench run
(``+test=NAME``), model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-entry output buffer whose space flag cannot see
       ``cmd_ready`` admits a pick only when held, in-flight and new
       commands fit in two entries, so picks come in two cycles of three
       (0.67 per cycle). A space flag at the east edge also puts about
       2 ns of wire into the pick loop.
     - high
     - Four-entry east buffer and a credit counter beside the pick,
       taken by a win and returned by a registered departure pulse.
     - ``saturate`` (issue_per_cycle), ``backpressure``, channel model
   * - R2
     - The bank offered its lowest tag whatever its eligibility. A write
       at 0x100 behind a running write timer hides an eligible read at
       0x110 in the same bank, and a higher tag of another bank issues.
     - high
     - Each bank offers its lowest-tag entry predicted eligible in the
       next cycle, from registered timers and a registered row-hit bit
       per entry.
     - ``review`` (R2 case), lowest-eligible check in every run
   * - R3
     - A bypass overtakes a refill in flight: the SRAM count drops to 0
       when the refill read starts, and the next request of the same
       source enters the window first. The staging register opens the
       same gap.
     - high
     - Bypass only when the SRAM count, staging and refills in flight
       are all zero; a refill read reserves its window slot when issued.
     - ``review`` (R3 case), pipeline model
   * - R4
     - A start toggle fires on a reset alone: ``trst_n`` clears it (an
       edge), or the core clears its edge register while the toggle is
       high, and a March run starts in mid-traffic.
     - high
     - Level start bit cleared by ``trst_n``; the core starts only on a
       rise seen after sampling the bit low since its own reset.
     - ``resets``, ``review`` (R4 case)
   * - R5
     - Holding a source that runs ahead of *V* + LEAD at the input stalls
       the shared channel for about 248 cycles, and the accept rate of 16
       sources at their reserved rates falls to 0.88.
     - high
     - No input hold: the finish tag saturates at *V* + LEAD, and the
       span bound becomes *H* + 2 x LEAD plus two.
     - ``tagwrap`` (span assertion, accept rate), pipeline model
   * - R6
     - Order bits formed a cycle ahead assume every reload is at least
       two. With a read-to-read reload of 1 the issuing bank is eligible
       again with order bits of its old entry, and a higher tag wins or
       the old entry issues twice.
     - high
     - A registered issued-last-cycle flag per bank makes it ineligible
       in the next cycle whatever the reloads.
     - ``review`` (R6 case, reloads of 0 and 1); the pipeline model
       shows the flag is now redundant, since a bank that issues waits for
       its departure pulse anyway
   * - R7
     - Channels and spine were short of tracks: 121 wires a bank needed
       about 263 tracks in a 70 um channel against 214 to 257 free, and
       the half spine about 1,110 against 840.
     - high
     - One 56-bit enqueue bus per field and staging in the tile (about
       66 wires a bank); routes also on Metal5 over each strip; channel
       and spine sized from track counts, no layer over 70%, channels at
       least 80 um.
     - global route overflow and congestion map of the placed run;
       floorplan check in CI
   * - R8
     - TopMetal1 bus bars for both rails along one edge short, since each
       strap of the outer rail crosses the inner rail's bar on the same
       layer.
     - medium
     - Edge bars on Metal5, one per rail and at least 20 um wide, joined
       to their rail's TopMetal1 straps by TopVia1 arrays; tap pins on
       TopMetal1 at the quarter points.
     - sign-off grid, routing, lvs and ir; current-density check
   * - R9
     - Drop judged on one workload: BIST on all 16 SRAMs draws about
       twice the functional peak, so a grid sized on the functional run
       would reach about 3.4% at 1.25 times the BIST power.
     - medium
     - Both workloads measured; sign-off's power workload is the larger
       and the other runs as a second configuration.
     - sign-off power and ir on both workloads; current-density check
   * - S1
     - Bank timers counted from the pick. With ``cmd_ready`` low for 20
       cycles, a write and a row hit to the same bank are both picked
       and leave one cycle apart, against a write reload of 8.
     - high
     - A bank's timers stop while its command waits in the east buffer,
       and the bank is ineligible until the command transfers; the
       departure pulse carries the bank number.
     - ``review`` (buffered spacing), port spacing check in every run
   * - S2
     - A stream of row hits reloads the precharge timer for ever, so a
       row miss never issues. Once it is 257 behind *V*, *V* stops and
       every source's tags pile up at *V* + 768.
     - high
     - A bank's row hits are ineligible while its window holds a row
       miss more than *H* behind *V*.
     - ``review`` (starvation case)
   * - S3
     - One staging register per bank overflows when refills take the
       SRAM port in alternate cycles and the bank receives a request
       every cycle.
     - high
     - When staging is full and another enqueue arrives, the staged
       write takes the port and the refill waits; staged and in-flight
       requests count toward the queue limit.
     - ``review`` (staging case), pipeline model
   * - S4
     - A row miss was checked against the precharge timer alone, so an
       activate could follow an activate to the same bank before the
       activate-to-activate time.
     - high
     - A row miss also needs the ACT timer at 0; the specification
       gives the table of timer reloads by command.
     - ``review`` (activate case), port spacing check
   * - S5
     - A start synchronizer cleared by the core reset shows 0 and then
       1 after the reset when the TAP's start bit is still high, which
       the core takes for a new start.
     - high
     - The start synchronizer's stages reset to 1.
     - ``resets`` (core reset with the start bit high)

Window depth 1
--------------

The change of the candidate window depth from 2 to 1, made after trial
synthesis, was reviewed in the same way against the requirements, the plan
and this specification. Its cases are D1 to D7. Model tests are named by
their check in ``tests/model/test_model.py``, and ``review-depth-N`` names
a case for the testbench's ``review`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Every pick empties a bank's one-entry window for four cycles, and
       nothing holds *V* meanwhile. Bank 5 holds a tag at *V* + 768 and
       63 entries tagged near *V* behind it. *V* stops 257 above the
       first, and each of the 63 refill gaps adds four steps. A burst of
       18 requests to the bank adds more by holding a refill back. The
       live tags then lie 2057 apart, past half the tag space, so a new
       tag at *V* + 768 ranks below the old entry. The RTL and the
       reference model agree on this cycle for cycle.
     - high
     - An issued entry that leaves its window empty while its bank still
       holds a request is kept for the hold test of *V* until the next
       entry enters the window (one flag per slot, in the window). The
       span bound becomes 2 x LEAD + H + 1 = 1793.
     - model tests ``stale_drain`` (1793, and 2057 without the rule) and
       ``refill_gap`` (1792, and 1845 without); pipeline model, bound and
       mutant ``pipeline_no_hold_after_issue``; ``review-depth-1``
   * - D2
     - A bank that works from its SRAM queue issues once every six cycles
       (pick in cycle *t*, refill pickable from *t* + 6). With reloads at
       their minimum, 1, 2 and 4 loaded banks give 0.167, 0.333 and 0.667
       commands per cycle, against 0.333, 0.667 and 1.0 at depth 2. The
       saturating run spreads over 16 banks and cannot see it.
     - medium
     - The specification states the per-bank limit and the rate
       min(1, *N* / 6) for *N* loaded banks. The peak workload is not
       affected: with random rows every command is a row miss, and a
       bank's commands are 10 cycles apart at either depth. A shorter
       refill path was not adopted, because it changes the tiles after
       RTL freeze for traffic that the requirements do not name.
     - model test ``few_banks`` (1, 2, 4 and 8 banks); ``review-depth-2``
   * - D3
     - The floorplan's area table and the 56% starting utilization come
       from the depth-2 netlist. Scaled to 30,898 cells the core of run 06
       is about 52.7% full.
     - medium
     - The outline is fixed again at RTL freeze from the depth-1 netlist,
       at 56% and about 1.5:1 by the rule of run 06 (run 09). It is
       smaller than the depth-2 outline, which the specification keeps as
       a ceiling.
     - ``make check-outline`` and the floorplan check in CI
   * - D4
     - The specification did not say whether a slot freed by a pick in
       cycle *t* takes an enqueue in cycle *t*. It decides three cycles
       on every back-to-back pair to one bank.
     - low
     - The slot is free from cycle *t* + 1. A request enqueued in cycle
       *t* takes the SRAM path and can be picked from *t* + 6.
     - model tests ``latency_after_request`` and ``refill_timing``;
       ``review-depth-4``
   * - D5
     - Three rules are vacuous at depth 1: an older entry of the same
       source in the window, the row-hit clause about an old row miss,
       and ties within a bank. Requests of different sources to one bank
       leave in channel order, not by tag.
     - low
     - The specification lists the three rules under depths above 1 and
       gives channel order in "Where requests meet". The RTL keeps them
       behind the parameter, where at depth 1 their loops are empty or
       see a single entry.
     - model tests ``same_commands`` (each rule removed, identical
       commands at depth 1, different at depth 2) and ``bank_order``
   * - D6
     - Text still describes depth 2: the plan's units table and its
       paragraph on the depth, and "2 in this design" in the
       specification.
     - low
     - The specification and the plan's units table and depth paragraph
       are rewritten for depth 1.
     - reading
   * - D7
     - The span argument gives LEAD + (LEAD + H + 1) = 1793 + *G*, while
       the text said 1792 + *G*.
     - low
     - The bound is restated as 1793 with the argument for D1.
     - model tests ``tag_span`` and ``stale_drain``

Revision B
----------

Revision B of the specification changes two read-only values and adds
one read-only register. No other behaviour changes. Each change is
listed with the RTL that makes it and the runs and tests that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 18 40

   * - id
     - change
     - RTL
     - covered by
   * - B1
     - ``VERSION`` (0x1F) reads 0x5C02, where it read 0x5C01.
     - ``hailstone_pkg``
     - ``config`` (every address read back) and the read-back check in
       every run; model test ``status``; ``check-bist-faults-rtl``
   * - B2
     - ``IDCODE`` reads 0x2A5C0001, where it read 0x1A5C0001. The
       version field is 2, and part number and manufacturer are
       unchanged.
     - ``jtag_tap``
     - ``tap`` (after ``trst_n``, after a reset by TMS and after a
       second ``trst_n``), ``bist`` and ``resets``, with the TAP model
       at every capture; ``check-bist-faults-rtl``
   * - B3
     - ``BIST_STATUS`` (0x1B), read only: bit 0 is the memory test's
       done and bit 1 is 1 when any fail flag is set, both 0 until done.
     - ``cfg_regs``, from the done and fail flags of ``mbist_ctrl``
     - ``bist`` (0 before any test, 1 after a clean test and after a
       write, 0 after a core reset), ``resets`` (0 while a test runs),
       ``config`` (reset value, writes ignored); ``check-bist-faults-rtl``
       (3 after each faulted test, 0 while the next one runs); model
       test ``bist_status``

256-word derivative
-------------------

The plan of the derivative with 256-word queues (implementation plan,
section 256-word derivative) was reviewed by one reviewer who had only the
requirements and that plan, and who read the two macros' Liberty and LEF
to check its figures. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - One source sends a request every cycle to one bank at an
       increment times burst of 8. The bank issues at most once every
       six cycles and fills its 256 entries, so the source's live tags
       would span 256 x 8 = 2,048, half the tag space, and an idle
       bank's request would be ordered wrongly across the wrap.
     - high as read; none under the specification
     - The plan did not restate what bounds the span. Every finish tag is
       clipped at *V* + 768 and *V* stands while a window holds an entry
       more than 256 below it, so the span stays within 1,793 at any
       depth. The plan now says so.
     - ``review`` at both depths: the span probe at the back of a full
       queue checks every two live tags within 1,793
   * - Q2
     - The plan turned power into current three ways. At 1.25 times
       155 mW and 1.2 V a rail carries 161.5 mA and a tap 40.4 mA, which
       32 TopVia1 cuts at a tap would carry at 1.26 mA a cut, over the
       0.98 mA aim.
     - high as read
     - One rule, 1.25 times the peak at 1.2 V. The tap's cuts and the
       straps that meet it are measured on the layout, not taken from
       the estimate.
     - ``make check-current-density`` on the derivative's layout
       (TopVia1 and TopMetal1 at every tap), both peaks
   * - Q3
     - The grid script's estimate of the drop along a bar alone gives
       33.9 mV at the derivative's current and width, over the 24 mV
       limit, and the plan gave no figure.
     - medium
     - The estimate leaves out the Metal5 straps and TopMetal1 straps in
       parallel, which carry most of the current. The plan gives the
       estimate as such, and the measured drop decides.
     - sign-off's ``ir`` check at both peaks on the derivative's layout
   * - Q4
     - Trial 21b counted 292 to 344 nets across a channel 18 um from its
       mouth. At 98.28 um a channel holds 421 tracks, so the mouth runs
       at 82%, above the 65% share the channel was sized at.
     - medium
     - Not changed further. The channel's share was cut from 70% to 65%,
       and every global route that detailed routing follows is checked
       for edges over. Regions that would send more wires round the
       strips' outer ends were not tried.
     - ``make check-route-overflow`` on every layout; the mouth counts
       in the run record
   * - Q5
     - The band is 13.7% of the core height, not a sixth, and band and
       spine give 1.62 mm2 of rows, not 1.69.
     - low
     - Figures corrected.
     - the plan's floorplan table, from ``flow/macro_place.tcl``'s budget
   * - Q6
     - The longest tile-to-window wire is about 1.7 mm in the derivative,
       not the 1.3 mm of the timing budget.
     - low
     - Restated in the plan; the path keeps its one cycle.
     - sign-off's setup at every mode and corner
