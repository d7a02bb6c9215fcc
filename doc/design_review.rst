===========================
Rolleston-DLP Design Review
===========================

1 Result
========

The design was reviewed before any design work, by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below comes with the case that fails. Findings R1 to R9 came from the
first review. S1 came from a second review of the read arbitration that R3 had
introduced. Every one of these was fixed in the design before the RTL was written.
E1 to E5 came from a review of the plan of release 1.3, with its spare cells and
its lane enables, made from the requirements, the plan and the project at release
1.2. They were fixed in that plan before the change was made.

The findings are listed below, with the test or run that covers each. Bench runs
are named by their ``+test`` argument (Rolleston-DLP Verification Plan, section 2).

====  ============================================  ========  ============================================  ==============================
ID    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
R1    A ring slot was freed only by a last-row      serious   Every crossing is released exactly once in    bench runs ``truncation`` and
      read. Truncated packets and partitions                  every partition, by its last read or by a     ``workload``, message model
      without clusters never released theirs. At              release without data. A release names its
      14 random clusters per crossing about 90%               crossing and a slot that it does not own
      of the slots were dead after 2,000                      ignores it.
      crossings.
R2    Word 1 was computed from the cluster words    serious   Each partition computes a CRC contribution    bench run ``latency`` at 0,
      as they were written, so the header left                while it writes. The top combines them with   14, 20 and 64 clusters
      21 + n cycles after capture, 41 cycles at               word 0 during the allocator sequence and the
      20 clusters against the bound of 40.                    header is written first. As built the header
                                                              waits for the first three cluster words and
                                                              for its rows or 8 words in hand, its reads
                                                              go first, and the latency is 21 to 37
                                                              cycles at any length (specification,
                                                              section 10.1).
R3    Splits such as (0,1,1,12) give rows of one    serious   Four reads outstanding and 16 words of        bench runs ``skew`` and
      word. With two reads outstanding and a                  staging. The link side starts a packet only   ``workload``, ``lane_valid``
      5-cycle read loop the writer stalled three              behind its written header and first three     assertion, pipeline model
      cycles, which the fully loaded lanes never              cluster words, or all of them if it has
      won back.                                               fewer, and its rows or 8 words in hand.
R4    ``presetn`` 8 ns after a write request        serious   The ``clk_core`` side copies the request on   bench runs ``resets`` and
      cleared it, yet the ``clk_core`` side still             its rise and acts only on the copy, and       ``apb_resets``, each reset at
      wrote zero to address 0. A write pending at             after its reset only on a new rise.           its minimum length in every
      ``rst_n`` landed after the reset ended.                 ``presetn`` keeps the holding registers. The  cycle of a transfer
                                                              ``pclk`` side ends a pending request with
                                                              ``pslverr`` once it sees the core reset.
R5    Domains released separately let               minor     ``rst_n`` is synchronized once. The           bench run ``first_packet``,
      ``clk_core`` run 1.5 to 2.5 crossings ahead             ``clk_core`` domain and the crossing          ``make tb-random-start``
      of ``clk_fe``, and those crossings left as              counter are released at E0, the divided
      empty packets.                                          domains one ``clk_core`` cycle later,
                                                              before their first edge E1.
R6    At ``FINDER_SLOTS`` = 3 one cycle writes      minor     Each cluster store macro has its own write    build and bench run at each
      ranks 3, 4 and 5 into two rows, and one                 address and bit mask.                         ``FINDER_SLOTS`` from 1 to 4
      shared write address put one of them in the
      wrong row.
R7    The north strip, channels and end margins     serious   The top's utilization is counted over its     utilization script on the
      cover 0.203 mm2 with 1,028 buffers. The top             band, the strip and channels are blocked      placed partition and top, in
      stood at 39%, and 60% over its whole area               outside the buffer rows, and the band is      CI
      would have packed the band to 83%.                      sized from its own cells.
R8    ``lane_clk`` in phase missed the              serious   ``lane_clk`` is inverted, the FIFO clock      hold-buffer area script at
      serializers' hold by 0.43 ns on 136 outputs             pins lead by 0.5 to 0.6 ns, ``clk_fe`` is     each level, both modes and
      (4,440 um2), and the FIFO hold with the                 0.2 to 0.4 ns late at the capture registers,  corners, after routing
      clock variation added 5,570 um2, 118% of                and the budget is derived item by item.
      the top's hold budget.
R9    Four scan chains in the top were too few.     minor     The chain count follows the flop count, at    floorplan and scan target
      Staging, transport, lane output and CRC                 most 1,000 flops a chain. The top has 10      script, scan shift simulation
      registers alone fill 3,336 of 4,000                     chains and each partition 3.                  through every chain
      positions, before about 1,000 more.
S1    All lanes idle. Crossings 0 to 6 have         serious   The arbiter grants the writer of lowest       bench run ``skew`` with the
      16 - 2i clusters in each of partitions 0                rank, its lane's runway in published words    ``lane_valid`` check, the
      and 1 and 16 in partition 3, crossing 7 has             and its started packet's words in hand, and   ``run_dry`` start and spread
      16 in partition 3 alone, and they go to                 ranks a writer 12 words later, less one a     cases and the ``bursts``
      lanes 0 to 7. Oldest-first arbitration                  cycle waited down to 8, unless its lane has   test, pipeline model case
      serves partition 3 to the older writers                 started a packet with a row not granted. A
      first, and lane 7 underruns after its                   packet with clusters starts only once its
      header.                                                 first three cluster words, or all of them,
                                                              are in the FIFO and its rows are granted or
                                                              8 of its words are in hand. The lowest lane
                                                              index wins a tie.
E1    With lane 0 alone in service and a 6-word     serious   Each writer flags a queue with 7 or more      the top bench's one-lane cases
      packet every crossing, the writer's FIFO                entries in use, and the allocator passes      at 3 to 12 clusters a crossing
      port takes four words a crossing, so its                over a flagged lane as it does one out of     and its re-enable after a
      8-entry queue fills at about the 17th                   service. The flag's timing bounds the queue   burst, in existing runs
      packet, with a backlog near 70 words and no             to 8 entries for every enable pattern and     (``truncation``), with
      truncation yet. A drained lane put back in              after a re-enable.                            the writer's queue overflow
      service beside lanes near 128 words takes                                                             assertion
      every packet for 10 to 20 crossings and
      overflows the same way.
E2    Sign-off allows twelve bench runs and the     serious   The new cases go into existing runs, the      the ECO's sign-off run, design
      top has twelve, so a thirteenth fails the               ``workload`` run stays on eight lanes, and    and goals checks, with the
      design check. Figures printed under the                 the seven-lane figures have names of their    seven-lane figures
      workload's names are judged from the                    own.
      workload run alone.
E3    The base's routed database comes before the   serious   The change starts from the base's final       the ECO's sign-off run, frozen
      base's own repair round, which adds and                 database, in a stage, script and build        check, started from the base's
      moves cells and from which the base's GDS               folder of its own.                            final database
      is written. A frozen check against it would
      pass a layout whose base layers differ from
      the base's GDS.
E4    The masked lane choice changes the quad       serious   Only the difference is mapped, and a trial    the trial mapping, and the
      comparators and selects, about 300 cells,               mapping onto the planned islands comes        ECO's change list
      and the read-back about 100, against some               before the base is frozen.
      600 spares at 1% of the band's cell area.
      Forcing a disabled lane's backlog to all
      ones needs about 70.
E5    The flow repairs antennas by inserting        serious   The islands hold spare diodes, and the        the ECO's sign-off run,
      diodes, and the enable bits cross up to                 change repairs antennas only with them or     antenna and frozen checks
      4.5 mm of the band. A new diode fails the               by a change of layer.
      frozen check of the base layers, and the
      kit allows no DRC waiver.
====  ============================================  ========  ============================================  ==============================

Serious findings break a requirement in ordinary operation. Minor findings break
one only in a corner case or a variant.

Three changes were made while the RTL was written and have not been through a
review of their own. The releases without data come from the allocator instead
of from the lane writer, and wait behind reads for up to 8 cycles. A packet with clusters starts on its
lane only once its first three cluster words, or all of them, are in the FIFO and
its rows are granted or 8 of its words are in hand. The rank stage has no second
bank, because the selection copy holds a crossing while the masking register
takes the next. Each is covered by the bench runs of Rolleston-DLP Verification
Plan, section 2. A variant of the pipeline model covers a start on the first
cluster word, the rule before release 2.3, and no model run has the start on
three cluster words or on words in hand.

2 Review of the 175 MHz Grade
=============================

The plan of release 2.0, its 175 MHz grade on a new base with the lane enables
folded into the RTL (Rolleston-DLP Specification, section 16), was reviewed from
the requirements, the plan and the layouts of release 1.3 (run r47). Its findings
S1 to S4 are listed below; they are apart from finding S1 of section 1. Each was
fixed in the plan and the budgets before the layout was changed.

====  ============================================  ========  ============================================  ==============================
ID    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==============================
S1    The store read path measured +0.21 ns at      serious   The store macros' clock pins lead their       the read path's budget
      150 MHz, so -0.74 ns at 5.714 ns. The                   registers by about 1.0 ns, a scheduled        (specification, section 16.2);
      planned lead of 0.3 ns was taken from the               offset budgeted apart from the registers'     sign-off and flat timing of
      Liberty's fastest entry. A two-cycle read               skew, with the address and write paths        r51 at the slow corner (store
      breaks the read port's interface.                       budgeted against it.                          lead 0.98 ns, partition
                                                                                                            +0.369 ns) and hold at the
                                                                                                            fast corner (+0.019 ns)
S2    The first 175 MHz limits scaled the           serious   The limits keep 5.3 ns and 0.5 ns. The        sign-off's port budgets on
      serializers' 5.3 ns output delay to 4.55                forwarded ``lane_clk`` is delayed 0.45 ns     ``lane_data`` and ``lane_valid``
      ns. With 5.3 ns half a lane period leaves               after its inverter, from the outputs' hold    in both modes and corners
      0.21 ns against 0.39 ns needed.                         margin of about 5 ns.                         (r51: +0.131 ns flat setup,
                                                                                                            +4.41 ns hold)
S3    The reset release into the partitions'        serious   The release registers are copied for each     recovery and gating classes of
      clock gates had +0.113 ns of gating setup               region, on the same edges, with each          the flat check and of sign-off
      and +0.335 ns of recovery in r47, and                   partition's copies beside its reset pins;     (r51 flat: gating +0.224 ns,
      misses by up to 0.92 ns at 5.714 ns. The                the partition's view carries its gating       recovery +0.387 ns), the
      partition's view hid its gating check by                check under its derates.                      locked bench's reset runs, and
      about 0.17 ns.                                                                                        ``make check-view``
S4    A path between ``clk_core`` and ``clk_fe``    serious   The budgets take 5% of each side's            the crossing budgets
      or ``clk_link`` shares no clock cell below              unshared insertion, 0.42 ns on the            (specification, section 16.6)
      the pin, so 5% OCV on 4.1 ns and 4.3 ns of              crossings between the synchronous clocks.     and the crossing classes of the
      insertion costs 0.42 ns, not 0.2 ns.                                                                  flat check of r51 (+2.138 ns
                                                                                                            into ``clk_link``, +0.343 ns
                                                                                                            into ``clk_fe``)
====  ============================================  ========  ============================================  ==============================

The review of release 1.3 found six more points, listed below with the work of
release 2.0 that answers them.

====  ============================================  ============================================  ==============================
ID    Finding                                       Answer                                        Covered by
====  ============================================  ============================================  ==============================
a     The partition's view hid the gating check     The view's check arcs are written under the   ``make check-view``, and the
      of the reset release into ``u_part2``'s       constraints' derates                          top's sign-off against the flat
      clock gates by about 0.17 ns                                                                check (``make compare-flat``)
b     Nothing showed whether eight enabled lanes    Specification, section 4.3, derives and       ``make lane-choice``,
      reach a nearly full writer queue              traces that they do                           ``make lane-trace``
c     The mutant stand-in had not run on the        The sequential check runs on the draw of the  ``make mutants-rerun``
      changed RTL                                   RTL of release 2.0, with each undecided
                                                    proof's stop
d     GDS and SPEF headers carry the time they      Both are written with a fixed date            the clean clone's
      were written                                                                                ``SHA256SUMS`` against r51's
e     Tie cells were counted as spares              Spare cells and their tie cells are given     the stage reports and
                                                    apart                                         ``spares.txt``
f     The power-gate analysis was release 1.0's     Renewed on r51 at 5.714 ns                    ``make power-gates``
====  ============================================  ============================================  ==============================

3 Review of Release 2.0
=======================

Release 2.0 (run r51) was reviewed from its sign-off runs, its flat timing and
its CI. The findings below are listed with the work of release 2.1 that answers
each and the test or run that covers it.

====  ============================================  ============================================  ==============================
ID    Failing case                                  Answer                                        Covered by
====  ============================================  ============================================  ==============================
T1    At 5.714 ns a read of the ID register right   After a core reset a read that completes      bench run ``apb_resets`` at
      after a core reset completes normally with    normally must return the register's reset     both grades, and its bad case
      0x444C5001, and the bench expected 0 from     value of the Interface, section 9.3, from     (``make ci-tb-cases``)
      every register                                one table of the bench
T2    Survivor 12 inverts ``rst_n`` in the          A bench run in test mode with ``scan_en``     bench run ``test_mode_reset``
      partitions' test-mode reset bypass, and       low checks the registers around a reset       and its bad case on survivor
      both benches held ``test_mode`` at 0          through ``rst_n``                             12's patch
T3    The flat check's worst hold at the fast       The flat check chooses each port budget's     ``make check-flat`` and
      corner was +0.002 ns against the              reference register among the top's own        ``make compare-flat`` on r54
      partition's +0.019 ns. The path was a top     registers, as sign-off does, and fails on
      scan input (``scan_in[6]``), whose budget     constraints that stop with an error
      the flat check counted from a partition's
      register, 29 ps earlier than sign-off's
      reference
T4    Sign-off's hold at the partitions' reset      The flat check takes the worst path through   ``make compare-flat`` on r54
      pins read 77 to 115 ps below the flat         each partition input, and agrees with
      check's. The flat figure was the timer's      sign-off to 0.4 ps at those pins
      own slack of the pin, which read above the
      worst path through it in three partitions
T5    CI ran its steps one after another for        CI runs its independent steps side by side    the release run of CI, step by
      7,677 s, and the release was no commit on     at fixed thread counts, and release 2.1 is    step (release 2.1 record)
      which a whole CI had passed                   such a commit
T6    The verification plan's table of weaknesses   Renewed on the release run                    Rolleston-DLP Verification
      was that of release 1.1 (run r22)                                                           Plan, section 10
====  ============================================  ============================================  ==============================
