..
   ==========================================================================
   design_review.rst : review findings against the plan and their cover
   ==========================================================================

=======================================
Ingress Byte Meter: Design Review
=======================================

1 Scope
=======

The plan of the meter was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans and the design's own
hazards. A second review of the plan followed with four more cases, and a
third worked concrete cases through the plan of revision A1 (rows AR). The
plan of release 1.1 (paced sweep and clock gating throughout) was reviewed
in the same way, and the specification's sections on slots, sweep,
pipeline, loop, clocking and power were then worked through once more by a
reviewer with no part in them (rows RR, section 3). The plan of release 1.2
(the 1.3 GHz speed grade) and the specification's sections written from it
were reviewed in the same way (rows SG, section 4), and so were the plan
of release 1.3 (revision A2, packet mode) and the specification's and
interface's sections written from it (rows PM, section 5), and the plan of
release 1.4 (a smaller top outline) and the specification's section written
from it (rows TO and TS, section 6). The derivative of release 1.5, with
1,024 meters a partition, was reviewed in the same way before its
specification section was written (rows DV, section 7). Each row
below gives the failing case, its severity, the fix that the specification
now holds, and the bench run or flow run that covers it. Bench runs are named
by their plusargs (``test=NAME``).

2 Findings
==========

The findings of both reviews are listed in the table below.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
DR-1    Meter hit every second cycle put the loop     serious   path F2 in the loop stage serves the operation two    ``test=distance``, placed timing
        register, forwarding and full credit into               ahead, path S only takes sources three to six ahead   of P5 and P6 (runs/)
        one cycle                                               and the macro
DR-2    ``pbs`` 1,000, ``tp`` 1,000, D 200, frame     serious   conformance in saturation uses the P5 flag            ``test=distance``
        1,100 bytes was passed and left ``tp`` at               ``burst >= B``
        -100
DR-3    a red packet with ``tp`` 100, D 50, B 200     serious   two adders per bucket, the saturation compare and     ``test=distance``
        must leave 150, which one adder can't give              four candidates
DR-4    a rate write waiting for a free cycle was     serious   ``cfg_ack`` answers every access once it has taken    ``test=registers``
        overtaken by the read that checks it                    effect, and the top acknowledges only after it
DR-5    the A1 floor of -16,458 bytes needs 49,225    serious   ``D`` clamped at 2^24 - 1 unsigned and ``b + D`` in   ``test=idle``
        bytes of credit, above a 24-bit signed clamp            26 bits signed, in A0
DR-6    register pins launched and captured on        serious   every ``reg_`` pin meets a ``reg_clk`` register;      sign-off timing of the register
        ``clk`` left about -1.3 ns of slack                     the crossing runs between internal registers          ports, crossings check
DR-7    the gated P0 registers arrived 45 ps after    serious   port registers and the gated P0 branch balanced to    insertion and skew report on the
        the mean, outside the 41.7 ps port window               within 30 ps of the mean                              routed levels (``check-insertion``)
DR-8    a ``reg_clk`` reset alone left an orphaned    serious   an access whose request falls finishes without an     ``test=reset_reg``
        access whose acknowledge answered the next              acknowledge; the read-data register is not reset
        request
DR-9    clearing the memories during reset needs an   serious   256-cycle initialization after ``rst_n`` rises,       four-state check,
        address counter with no known start                     ending the ``clk`` domain's reset                     ``test=reset_clk``
DR-10   the sweep bound was given twice               minor     131,072 cycles, 262,144 with 1,024 meters             ``test=sweep``
DR-11   wire bytes could go negative with gap 0, a    minor     a tag counts only where the length covers it, and     ``test=header``
        short frame, false tags and both pops                   wire bytes below 0 are taken as 0
DR-12   a ``cbs`` of 40,000 became negative in 24     minor     bursts above 32,767 are taken as 32,767               ``test=distance``
        bits
DR-13   the tick range was not enforced               minor     9-bit field clamped to 8 to 256, reset value 16       ``test=registers``
DR-14   no ASAP7 scan flop has an asynchronous        minor     both clocks run during reset, synchronizers are       scan-shift simulation
        reset                                                   scan flops, no chain ends on a first stage            ``check-scan``
SR-1    b 50, D 0, B 84: the A1 overdraw rule needs   serious   a separate conformance compare ``b >= T`` in each     ``test=distance`` on A0;
        the sign of ``b + D`` in the loop select,               loop path with ``T`` and the saturation flag formed   A1 ``test=revision_a1``
        which A0 never timed                                    in P5, so A1 changes only P5 operands
SR-2    a rate write credited past time at the new    serious   a rate write is a refresh at the old rates and then   ``test=registers``,
        rate by an amount set by the hidden sweep               the table write, with no sweep of that meter          ``test=sweep_hold``
        position                                                between; later credit is at the new rates
SR-3    ``reg_req`` held high after ``reg_ack`` and   serious   the ``reg_clk`` side lowers its crossing request on   ``test=reset_clk``
        ``rst_n`` alone pulsed repeated the access              the synchronized acknowledge and holds ``reg_ack``
                                                                until ``reg_req`` falls
SR-4    the timestamp stored by a state write was     minor     a state write replaces ``tc`` and ``tp``, stores the  ``test=registers``
        undefined, and one reading broke forwarding             current tick and ignores ``wdata[15:0]``
AR-1    A1 floor: a 16,458-byte frame on empty        none      the A1 rule of specification section 11.1;            A1 ``test=revision_a1``
        buckets is green and stores -4,213,248;                 stored buckets stay within 24 bits signed
        SR-1 stores -34 bytes
AR-2    the first frame on a meter without rates is   minor     stated in specification section 11.1 as a             A1 ``test=revision_a1``
        green in A1, since meters are zero after                property of the rule; listed in the release notes,
        reset                                                   section 6.1
AR-3    clamp at zero with the FCS bit: frames of     none      the A0 clamp, reached in A1; the adjustment           A1 ``test=revision_a1``,
        length + gap at most 3 without a push                   of -4 to 3 fits its 3 signed bits                     A1 coverage with no exclusion
AR-4    a LENGTH write in mid-traffic and around      minor     the write governs later slots, as a PORT              A1 ``test=revision_a1``,
        each reset; the specification compared it               write does (section 11.1); reset value 0              A1 ``test=reset_*``
        with a CONTROL write
AR-5    CONTROL and LENGTH after the decode change,   none      one captured decode for both, told apart by           A1 ``test=registers``,
        and aliases such as 0x2411 at the partition             address bit 0; no other address decodes               sign-off ``equiv`` of A1
AR-6    forwarding distances 1 to 7 under overdraw    none      T = -D and the flag 1 in P5 give path S's             A1 ``test=distance``,
        with negative buckets                                   result at every distance                              A1 ``test=revision_a1``
AR-7    bit 23 of a debited bucket, which A0's logic  serious   one AO22 a bucket adds it back in the patch           patch simulation, sign-off
        had dropped as never set, is set in A1                  (specification section 11.2)                          ``equiv`` of A1
AR-8    a request at the partition's pins during      minor     interface section 2.2 now says so; the top            ``test=reset_clk``,
        reset (but its last cycle) is dropped, which            presents it again once its logic leaves reset         ``test=reset_both``
        interface section 2.2 ruled out
======  ============================================  ========  ====================================================  ===================================

3 Release 1.1
=============

The findings on the plan of release 1.1 (RR-1 to RR-5) and on the
specification written from it (RR-6 to RR-13) are listed in the table
below.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
RR-1    ``test=idle`` offers descriptors in 30% of    serious   idle power comes from a stimulus of the project's     ``check-idle-power``
        the cycles, so an idle target on it can be              own; ``test=idle`` gives the partial-load figure
        neither met nor measured
RR-2    the fixed macro figures (11.0 mW a            serious   macro clocks gated on their enables in the            before-and-after power table
        partition) exceed one fifth of 51.2 mW, and             wrappers; idle measured without the fixed figures     (runs/), ``check-idle-power``
        the macro views charge every clock edge
RR-3    a setting gated on its write keeps 511 from   serious   every gated group with a reset value takes            sign-off gate runs from all ones,
        an all-ones start, or 63 after a                        ``~rst_n`` into its enable                            four-state run, ``test=reset_clk``,
        mid-traffic reset                                                                                             ``test=reset_both``
RR-4    a result register gated on its valid keeps    serious   results at both levels and ``cfg_rdata`` enabled by   result-pin checks of every bench
        0/5/3/84 after ``res_valid`` falls                      the valid of input or output, loading zero once       run, at RTL and gate level
RR-5    pacing from the last refresh gives a          serious   refreshes fall due every 128 slots on a fixed phase   ``test=sweep``, paced bench
        383-cycle step, 196,096 cycles a round                  and are counted                                       ``test=sweep_window0``,
                                                                                                                      ``check-sweep-bound``
RR-6    a dropped refresh (count at 4) made the       serious   proof corrected for the last drop; the bound stays    ``check-sweep-bound``
        proof's step "less than 128 (n + 1)" false:             131,199 cycles, 262,271 with RATE holds
        9 refreshes in 1,283 cycles
RR-7    the top's result gate is enabled by the       serious   ``res_valid`` and ``cfg_ack`` get 340 ps, derived     partition sign-off timing with the
        partition's ``res_valid``, which the 250 ps             with the gate's enable setup and early clock          new budgets, ``check-flat-timing``
        budget of a flop input did not cover
RR-8    gating the ten macro clocks alone meets the   minor     a target of its own for the register gates: 95% of    ``check-gated-share``
        idle targets (6.1 mW against 7.65 mW), so               flops behind a gate, no unlisted flop on the free
        they do not test the register gates                     clock
RR-9    the idle stimulus left data pins, ``reg_``    minor     both clocks nominal, ``scan_en`` low, every other     idle benches in ``checks/``
        pins and ``reg_clk`` open, and the                      input at 0; partial load defined as ``test=idle``
        partial-load figure undefined                           from 500 ns at its own seed, reported only
RR-10   the group-size rule contradicted its own      minor     four flops stated as a choice with both break-even    ``check-gated-share`` (free-clock
        arithmetic (2 flops at idle) and the mux                points; the hold mux is an ``AO22x1``                 flops as listed)
        area (3 flops pay, not 2)
RR-11   an empty slot was said to load no register;   minor     text matches the RTL: no macro access of its own,     paced bench ``test=idle_start``
        bank select, valid bits and zero loads do               no gated stage load, RATE-read valid in P1 and P2
                                                                only
RR-12   the 30 ps rule named only the P0 branch,      minor     every gated port register named; the fan-out          ``check-insertion`` port offsets
        though most port registers are now gated                enable lists every answer
RR-13   release 1.0 figures (flops, A1 patch, A1      minor     sections 6, 10 and 11 give release 1.1's figures      run records of release 1.1
        slack) stood unmarked in the 1.1 text                   with their runs
======  ============================================  ========  ====================================================  ===================================

The plan's minor points are settled as follows. The enables at P0 (the
``desc_valid`` pin) and P1 (slot select) cannot come from a register a
stage ahead, and specification section 9 gives their timing. The A1 net
patch is derived and timed anew on the new netlist, its proof now covering
the clock gates' enables too. Spare flops stay on ungated leaves, which the
patch generator checks for the flop it takes. The counter unit's enable
includes register reads and clears (``test=counters``).


4 Release 1.2
=============

The findings on the plan of release 1.2 (SG-1 to SG-5) and on the
specification's sections written from it (SG-6 to SG-15, by a reviewer with
no part in them) are listed in the table below.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
SG-1    one added stage gives "latency 10" on the     serious   no stage is added; the time comes from synthesis      the locked bench at 0.769 ns at
        first result of every bench test and drops              and repair at the new period (specification           both levels and in both
        the result of the descriptor sampled at                 section 12.2)                                         revisions
        F - 6
SG-2    A1 lost 24.5 ps at ``p5_full_tc[23]`` and     serious   losses measured per endpoint from release 1.1's       A1 patched and timed on every
        21.1 ps at ``adjust_p1[1]`` in release 1.0,             sign-off (run S24); A0 keeps each loss plus 15 ps;    candidate layout (run records),
        an absolute loss, so A0 at +25.0 ps could               SLVT spares; an A0 layout is final only when A1 on    ``a1_margins.py --check``
        leave A1 at -8.5 ps                                     it keeps 10 ps in the flow's extraction
SG-3    one stage at P4's width and a window entry    serious   no stage; synthesis keeps the area that the outline   ``check-utilization``, sign-off's
        add about 115 um2, an 8,030 um2 partition               holds                                                 outline goals
SG-4    a window of 9 cycles gives credit 0 instead   serious   no stage, so the window stays 6 cycles                the locked bench's forwarding runs
        of 2 x ``rate`` (slots 7 and 16,                                                                              (``test=distance``) at 0.769 ns
        ``tick_cycles`` 8)
SG-5    the partition's gates on ``desc_valid``,      serious   the gates stay under budgets derived anew at          ``check-flat-timing``, the enable
        ``cfg_valid`` and ``rst_n`` have no                     0.769 ns; the flat path, read first, is a scan        slack table (specification
        register ahead, and the -52 ps flat path                chain in function, mended by a 450 ps scan budget     section 9)
        was not shown to be an enable path                      outside the partition
SG-6    synthesized at 0.769 ns the partition's       serious   the floorplan keeps release 1.1's 350 rows of 1,456   die and pins of both levels' views
        cells grew by 9.4 um2 and the derived core              sites; synthesis aims 3% beyond the derates, 1,235.0  against release 1.1's (run S28),
        by four sites: die 81.000 x 96.660 um, every            um2, starting utilization 52.67%                      ``check-utilization``
        east pin of both levels moved 0.216 um
SG-7    the A1 check read sign-off setup lists only,  serious   ``check-a1-margins`` also reads A1's final timing     ``check-a1-margins``, which fails
        where the rule is 10 ps of setup and hold in            report, setup and hold, against 10 ps; clock gate     on release 1.1's pair (+6.6 and
        the flow's extraction (release 1.1's A1:                copies are read as their original                     +9.5 ps)
        +20.9 ps in sign-off, +6.6 ps in the flow)
SG-8    runs S26, S27 and F5 were cited with no       minor     run records and README of release 1.2                 ``runs/release_1_2.rst``
        record, and the README still described
        release 1.1
SG-9    one added stage makes the window 7 cycles,    minor     the decision rests on latency, bench and area; the    none (text)
        which still keeps forwarding exact at the               window argument is stated for three stages
        8-cycle tick; the stated reason held only
        for three stages
SG-10   ``round(R * 256 * tick / f_clk)`` left        minor     ``f_clk`` is the nominal clock; the scaled example    none (text)
        ``f_clk`` open (3,937 at 1/0.769 ns), and               is 3,939, the computed one 3,938
        4,267 x 12/13 rounds to 3,939, not 3,938
SG-11   the text called the adjustment gates SLVT,    minor     the text lists the threshold of each patch gate       the patch report of run S28
        but the groups hold no SLVT XOR2, and the               from the final patch report
        LENGTH hold gate's OR2 exists only as SLVT
SG-12   the table of largest A1 losses left out nine  minor     the ten largest in order, and loss defined as A0      none (text)
        larger ones, and defined the loss with the              less A1
        wrong sign
SG-13   the shift budget left the top's 200 ps of     minor     shift budget 3,200 ps; the skew term's absence        ``check-flat-timing`` in both
        wire out (6,975 + 200 + 3,000 > 9,975 ps),              stated; distances corrected                           modes
        and partition 2's chain runs 320 um, not 450
SG-14   integration section 3.2 gave release 1.1's    minor     replaced by run S28's figures                         ``check-insertion``,
        insertion, skew and slew                                                                                      ``check-clock-slew`` of S28
SG-15   "1.29 Gpps of 64-byte frames" mixed the       minor     capacity and a group's line rate stated apart         none (text)
        capacity (1.30 Gpps at one per cycle) with
        the bench's 127 of 128 and the line rate
======  ============================================  ========  ====================================================  ===================================

The plan's minor points are settled as follows. The byte counters'
forwarded add was the top's worst path at 0.769 ns in release 1.1 (-6.7 ps),
but synthesized for the new period it keeps positive slack (section 12.2),
so it is not split
(specification section 12.2). The interface and the integration notes state
that a rate counted per tick of ``clk`` cycles meters 8.3% more bytes a
second at 1.3 GHz and give the settings for the faster part. The
port-register window at 0.769 ns is 38.45 ps, and the 30 ps target stands.

5 Release 1.3
=============

The findings on the plan of release 1.3 (PM-1 and PM-2), of the author of
the A2 bench, who worked from the specification alone (PM-3 to PM-5), and
of a reviewer with no part in the changed sections, who worked concrete
cases through them and through the A2 RTL (PM-6 to PM-13), are listed in
the table below with one of the flow's own (PM-14). The reviewer found no
fault in the function that the sections describe: the slot rule, bursts
of 0 to 40,000 at rate 0, every setting of the rate table, the result's
bytes and counters, ``fcs`` with the clamp, the read-back and both resets
came out as the text states, in a simulation of the A2 RTL.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
PM-1    read where ``p3_bytes`` loads (edge n + 3),   serious   the bit is read where the P2 bytes register loads     ``test=revision_a2`` (its slot
        ``packets`` already reaches the packet of               (edge n + 2), so slot m - 1 takes both old values     case); planted fault
        slot m - 1, ordered ahead of a LENGTH write             and slot m + 1 both new ones (specification section   ``packets_read_late``
        in slot m, with the old ``fcs``                         13.1)
PM-2    with ``cbs`` 32,767, rate 0 and full          serious   a burst of N frames takes ``cbs`` = 64 x (N - 1), at  ``test=revision_a2`` (bursts of 0,
        buckets, A1's overdraw passes 512 frames,               most 512 frames (specification section 13.2,          64 and 32,767); planted fault
        not 511, and ``cbs`` = 64 x N passes N + 1              interface, integration notes)                         ``packet_cost_65``
PM-3    A1's own LENGTH test writes random data, so   serious   LENGTH's other bits must be written as zero           ``test=revision_a2``, which runs
        bit 1 turns packet mode on in A2 and five of            (specification section 13.1, interface); A2's bench   A1's tests first
        its checks fail; A1 software may do the same            keeps bit 1 clear in A1's test
PM-4    a copy of the bit delayed by one register     minor     the late read is stated as the bit's value of edge n  planted fault ``packets_read_late``
        was taken for the late read of PM-1, but it             + 3; the planted fault applies the bit at the
        reads the value of edge n + 1, as ``fcs``               register's output
        does, and keeps the rule
PM-5    the sweep pointer's value after reset was     minor     section 3.5: meter 0 after reset                      ``test=revision_a2`` (sweep case),
        not stated, though a bench case rests on it                                                                   ``test=sweep_hold``
PM-6    section 13.3 gave more than 300 ps and 100    serious   the slack of every changed endpoint before and        sign-off of A2; the table of
        ps for the flop's write paths and                       after, from sign-off, in a table written by           section 13.3
        ``cfg_rdata[1]``; sign-off gives 260.8 and              ``eco/endpoint_table.py``
        90.6 ps, and the P2 bytes register keeps
        42.7 ps, not stated
PM-7    a change of ``packets`` rescales nothing: a   serious   software writes the RATE and STATE words anew when    none (text)
        ``cir`` of 3,938 set for 10 Gb/s meters 19.5            it changes the mode (specification section 13.1,
        M frames a second, and a ``cbs`` of 1,500               interface, integration notes)
        bytes passes 24 frames
PM-8    the cell list named 13 of the 14 spares (no   minor     list completed; the write OR2 is SLVT, the only kind  the patch report of run F10
        read-back OR2) and called the write gates
        RVT, though the groups hold no RVT OR2
PM-9    statements still written for A1 alone:        minor     each names A1 and A2                                  none (text)
        negative STATE reads, the bucket floor, a
        counter adding wire bytes, the free-clock
        flops
PM-10   "as a PORT or CONTROL write" brought back     minor     compared with a PORT write only, in section 13.1 and  none (text)
        the CONTROL comparison of AR-4, since a                 the interface
        CONTROL write governs the divider in its own
        slot
PM-11   slot m and edge m + 1 were used without       minor     section 13.1 states the counting (section 3.5)        none (text)
        saying that edges are counted as slots are
PM-12   "each chain is one flop longer"; only the     minor     wording of sections 13.1 and 13.3                     ``check-scan`` of A2 (chain
        chain that takes the flop grows, and the                                                                      lengths)
        tree is A1's because the flop stays on its
        leaf
PM-13   section 10 gave release 1.1's groups (top     minor     release 1.2's figures (run S28)                       ``check-spares`` of S28
        20, 2.07%; partition 2.09%) where release
        1.2 has 21 top groups (2.16%) and 2.07%
PM-14   the A2 bench listed 20 runs, where sign-off   minor     ``test=revision_a2`` runs A1's tests and the eight    sign-off's design check (run S30)
        allows twelve                                           packet tests in one run, beside the eleven held runs
======  ============================================  ========  ====================================================  ===================================

6 Release 1.4
=============

The plan of release 1.4 (a smaller top outline) was reviewed by working the
outline, strip capacity, boundary budgets, clock reach, bump grid, spare
reach and the revisions' base layers through it, and found one minor fault
(TO-1). The specification's section 14 was then given to a reviewer with no
part in it, who recomputed its figures from the floorplan script, the grid
and the layout (TS-1 to TS-15). The reviewer found sound the channel, band
and row derivation up to its rounding, the die and release 1.3 figures, the
strip table against the first synthesis, the partition origins and
channels, the M6 straps in every channel, the pin counts and spans, the
clock pin and all eight branch lengths, the bump grid against the straps of
each net and the committed site file, the step's reach, and the spare
figures. The table below gives each finding with its fix and cover.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
TO-1    the clock trunk's reach barely shrinks: with  minor     ``clk`` and ``rst_n`` at the column's mid-height;     ``check-flat-timing`` per partition
        ``clk`` at the die's mid-height the pin                 the four branches derived (specification section      on the first routed trial of the
        moves 13.9 um south, the branch to                      14.3); hold fixed only in the west column or by the   final flow (T2) and the final
        ``u_partition1`` grows and the longest reach            trunk's balance                                       layout; floorplan check of the
        falls only from 172.7 to 158.8 um                                                                             clock pin
TS-1    the setup repair of the tree stage removes    serious   section 14.5 and the flow's comment state that the    ``check-scan-enable``; fault
        81 of the 227 ``scan_en`` buffers, so the               second pass is the one kept; the step estimates the   ``scan_enable_step_left_out``
        tree reads 321.5 ps at global route; the                tree again with the enable free                       (244.0 ps, 24 pins over)
        flow gave extraction as the reason for the
        second pass
TS-2    the north strip got 25 rows, not 26, since    serious   the height counts rows from the northmost partition   floorplan printout of run T4
        ``u_partition0``'s origin on the M4 pitch               as placed (26 rows)
        lifts the column 12 nm above a row boundary
TS-3    ceil of 1876.0000000000002 gave 1,877 sites,  serious   whole rows and sites with a nanometre of slack        floorplan printout of run T4
        a die 0.054 um wider than its derivation                (1,876 sites)
TS-4    not every north pin meets a register in the   serious   section 14.2 says so                                  none (text)
        north strip: 64 scan pins run to the
        partitions and 11 to chain ends in the east
        bands
TS-5    the densities were said to count rows under   minor     the rule and band limits are stated                   none (text)
        the banks, where the rows stop at each
        bank's halo, and the band limits were not
        stated
TS-6    the derivation's bank keep-out (284.7 um2)    minor     kept as a margin on the side of room                  none
        is 9 um2 more than the rows the tap step
        cuts (275.6 um2)
TS-7    16.158 um given as 16.15; 937 for 936 um2 of  minor     figures corrected; the 2.1 um2 that repair removed    none (text)
        banks; the strip table sums to 984.4 of                 are named
        986.4 um2
TS-8    the M6 pair read as if VDD and VSS stood 2.7  minor     wording of section 14.2                               none (text)
        um apart; row pairs no longer hold after the
        pitch rounding
TS-9    the 18.5 um was put on the east strip's       minor     18.4 um from the die edge; 1.03 um above mid-height   none (text)
        edge, where it is the pin's distance from
        the die edge; section 8.1 had the
        partition's clock pin at mid-edge
TS-10   the global-route usage was from before        minor     before and after repair stated                        route log of run S33
        repair and "no overflow left" held only
        against the raw capacity
TS-11   "no point farther than 20 um" read as a       minor     distances to any bump and to each net's stated        ``check-bump-sites``; fault
        supply distance; the nearest VDD bump can be                                                                  ``moved_bump_site``
        41.5 um away
TS-12   where the step runs, that it fails its        minor     section 14.5                                          none (text)
        stage, and that hold repair still buffers
        the scan inputs were not stated
TS-13   the tree walk ends at any cell but a buffer   minor     kept: every load today is an SE pin or a partition's  listed as a weakness in the release
        or inverter, and the check reads only the               ``scan_en``                                           notes, section 6.3
        final loads
TS-14   344 ps in the specification against 354 ps    minor     two events: 354 ps before the placement repair took   none (text)
        in a flow comment                                       the enable in (release 1.1), 344 ps in a trial top
                                                                of release 1.2
TS-15   no table of the top's pins by edge, origins   minor     the integration notes give them for release 1.4       none (text)
        or bumps for integration
======  ============================================  ========  ====================================================  ===================================

7 Release 1.5
=============

The derivative of release 1.5, with 1,024 meters a partition, was reviewed
before its specification section was written, by working concrete cases
through its memories, register map, sweep, floorplan, power, bench and CI
(rows DV). The review found sound the macro areas (5,056 um2) and the core
of about 111 x 111 um, the four banks with three 6.48 um channels in the
east half and the table pairs with the 8 um strip in the west half, the
285 west and 197 east partition pins, the 1,140 west and 230 north top
pins, the 13-bit pass-through and the unchanged counter decode, tick writes
of 0, 8, 15, 16, 257 and 511, the sweep arithmetic and the wrap of
1,048,576 cycles, the 256-cycle clearing, the latency of 9 cycles with
10-bit compares registered outside the loop, the trunk reach, insertion and
skew, power of 35.3 and 166.7 mW against the budgets, the partition's drop
share and the spare reach at both levels. The planted fault
``d1024_bank_select`` covers the bank select all the same. The table below
gives each finding with its fix and cover.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
DV-1    only the extra bench aims a RATE write at     serious   one bench patch covers the locked and the extra       planted faults ``d1024_rate_hold``
        the paced pointer, and without a patch its              bench (new map, 10-bit meters, pointer modulo 1,024,  and ``d1024_pointer_512``, each
        writes land on other registers of the new               tick 16), and windows scale with the stored tick,     caught (run B4)
        map, so a removed RATE hold passed, and                 1,054,976 cycles (specification section 15.12)
        ``test=sweep`` at a written tick of 8 ran
        half the wrap at the stored 16
DV-2    ``make ci`` took 19.4 min of the 20 aimed at  serious   release 1.4's A0 jobs stay, the derivative's lock,    ``make ci`` timed in a clean clone
        in release 1.4, and the derivative adds a               design, bench and early runs are added beside them,   (run S37)
        bench with mutants at two levels, two                   A1's runs move to ``make signoff``, and a
        syntheses and two early runs                            job that cannot fit is named (specification
                                                                section 15.13)
DV-3    with ``tc`` and ``tp`` at 50 bytes and a      minor     no fix, since A1 and A2 ship the rule, the            the derivative's bench runs A1's
        frame of 84 bytes, A0 marks red and keeps               derivative takes the latest revision's function, and  overdraw tests
        50, the derivative marks green and stores               a bit would add a select beside the loop and its own
        -34, and no register gives A0's marking                 verification
DV-4    with STATE from 0x0000 and RATE from 0x0400,  minor     PORT, CONTROL and LENGTH keep 0x0400 to 0x0411,       the bench's derivative cases on
        a release 1.4 driver's CONTROL write to                 STATE moves to 0x0800 + m and RATE to 0x0C00 + m,     0x0000 + m and 0x0200 + m, which
        0x0410 set meter 16's RATE word, and its                and the old STATE and RATE addresses are reserved     read zero and change nothing
        RATE write to 0x0200 + m the STATE of meter
        512 + m
DV-5    a shortest tick of 16 halves the highest      minor     interface section 7.5 states the range, and the tick  the rate table of interface
        rate, the largest ``cir`` metering about                stays 16 to keep the quarter and half fractions of    section 7.5, planted fault
        166 Gb/s at 1.3 GHz against 333 Gb/s at 8               the wrap                                              ``d1024_tick_min_8``
DV-6    ``check-sweep-bound`` has no meter count,     minor     the check stays as it is, and the derivative's        ``test=sweep`` of the derivative's
        and run at 1,024 steps it would prove                   bound, the same formula at 1,024 steps, is tested by  bench, planted fault
        nothing new                                             the bench's sweep window at tick 16                   ``d1024_pointer_512``
DV-7    the drop estimate scaled with total power     minor     the 40 um bump pitch stays, the drop is estimated on  sign-off's IR check and
        (1.47% at the top), where on the same grid              the placed derivative, and only the grids change if   ``check-ir`` of the derivative (run
        and bump pitch it follows power density,                that estimate asks for it                             S35)
        which falls from 3.11 to about 2.76 uW/um2
DV-8    the scan budgets were derived for 430 um,     minor     scan budgets derived again on the placed top: the     ``check-flat-timing`` of the
        and in the taller top partition 3's scan                pins stand 428 to 435 um from their ports, which      derivative on its routed top
        pins stand about 453 um from the north edge,            needs 449 to 452 ps, so release 1.4's 450 and         (run S35)
        on the path that failed by 51.9 ps in                   3,200 ps are kept and the flat path holds the rest
        release 1.1                                             (specification section 15.9)
======  ============================================  ========  ====================================================  ===================================

Specification section 15 was then given to a reviewer who had no part in
it, with the requirements and sections 1 to 15. The reviewer recomputed its
derivations and found the faults in the table below (rows DS), all fixed
in the section before its RTL freeze.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
DS-1    the scan budgets had three answers (release   serious   one answer in sections 15.1 and 15.9 and row DV-8:    ``check-flat-timing`` reads the
        1.4's in the constraints, 461 ps derived,               450 and 3,200 ps kept, derived from the placed top's  scan paths through
        470 ps in row DV-8), and a partition that               428 to 435 um, with the residue of 2 ps on the flat   ``u_partition3`` (run S35)
        met 294 ps with a top at 461 ps missed the              path
        flat path by 11 ps
DS-2    meters m and m + 512 "back to back" in the    serious   the text names every distance from 1 to 6, and a      ``test=derivative`` (case
        text test only the compare one ahead, so bit            case places twins at each distance alone and beside   ``twin_window``), planted fault
        9 dropped from the compare five ahead would             a real match; the bench's alternating twin stretches  ``d1024_window_compare``, caught
        pass what the text required                             already caught such a fault, and still do             by ``test=workload`` (run B4)
DS-3    the tick cases had no 255 or 257, so a clamp  minor     tick writes of 255 and 257 added                      ``test=derivative``
        written as above 257 passed
DS-4    the rail part of release 1.4's worst drop     minor     section 15.10 gives 2.1 mV and names VSS              sign-off's IR check of the
        was given as 3 mV where the figures leave                                                                     derivative (run S35)
        2.14 mV, which moved the estimate by 0.1
        point
DS-5    the drop estimate averaged the current over   minor     the estimate is made for the east column (about       the same
        all 36 sites, where the east column carries             15 mA a site, 1.26% and 1.30%), says that it leaves
        1.54 times release 1.4's load, and the east             out the strip's distance from the column, and names
        strip now stands 11.5 to 25.4 um beyond it              the fourth column as the remedy
DS-6    the aspect table claimed the logic between    minor     the width rule's purpose, 0.336 um as a floor above   section 15.7
        the halves had a half's width (it has 4.96              the mean, and 1.008 as built are stated
        to 9.58 um), release 1.4's pin spacing as
        0.336 um (its mean is 0.327 um) and an
        aspect of 1.000 where 1.008 was built
DS-7    an approximate die of 134 x 483 um            minor     the sentence is removed, and section 15.1 says that   section 15.14
        contradicted the derived 132.948 x                      the 46,000 um2 goal of section 14 does not apply
        481.680 um, and release 1.4's 46,000 um2
        top goal was never lifted
DS-8    the partition's share under a 450 ps budget   minor     294 ps                                                section 15.9
        was given as 319 ps, leaving out the 25 ps
        of setup uncertainty
DS-9    ``d1024_pointer_512`` shows only through a    minor     the sweep tests add slow meters 813 to 832 (locked    planted fault ``d1024_pointer_512``,
        slow meter at 512 or above, and the locked              bench) and 812 to 895 (paced bench)                   caught by ``test=sweep``
        bench's slow meters were 301 to 320
DS-10   the CI table decided in advance which jobs    minor     the table follows the timed run, names each job left  ``make ci`` timed in a clean clone
        would not fit, named A2 runs that CI never              out with its reason, and the Makefile follows it      (run S37)
        had, and differed from the Makefile
DS-11   figures were left to be measured              minor     each is filled from its run before the section lands  section 15
======  ============================================  ========  ====================================================  ===================================

Release 1.4's records were read again as the derivative started, and three
findings on its own checks and drop were fixed in release 1.5 (rows LR).

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
LR-1    the own checks preferred a sign-off           serious   each extraction and netlist that a check reads is     planted fault
        extraction found in the build folder, and               tied to the DEF that it judges, by sign-off's DEF     ``stale_partition_extraction``
        run T1's flat-timing reading read run S31's             digest or the flow's stage folder and date, and a
        stale one                                               mismatch fails the check
LR-2    ``check-scan-enable`` walked only through     minor     a cell of the tree that is neither a buffer, an       planted fault
        buffers and inverters, so a branch behind               inverter nor a scan enable pin fails the check        ``logic_in_scan_enable``
        any other cell went unjudged
LR-3    the top's drop rose by 0.14 points in         minor     the cause is stated (specification section 15.10):    sign-off's IR check of the
        release 1.4 without a cause, and the                    the narrower east strip and a bump column moved       derivative (run S35)
        derivative's estimate rests on the same grid            beside the partitions, with the same 33 sites
======  ============================================  ========  ====================================================  ===================================

The records of the derivative's first full pass were read as it landed,
and the four findings in the table below (rows RP) were worked on before
its release, all four fixed.

======  ============================================  ========  ====================================================  ===================================
Case    Failing case                                  Severity  Fix                                                   Cover
======  ============================================  ========  ====================================================  ===================================
RP-1    the top's drop of 1.417% left 0.08 points     minor     one more VDD strap on M5 over the east strip's        sign-off's IR check of the
        of its share, beyond the estimate, on the               westmost rows (specification section 15.10): 1.177%,  derivative's top (runs S44, S49,
        grid of release 1.4                                     now on VSS; the first placement, by the halo, did     S53b)
                                                                not gain (1.408%)
RP-2    the own checks tied the flow's extraction     serious   the final stage records the SHA-256 of its DEF,       planted fault
        to its layout by folder and file date, so a             netlist and parasitics, and each check compares the   ``older_flow_extraction`` (run C1)
        copy without dates failed them                          record with the DEF that it judges
RP-3    the bench of run B4 had not run in a whole    minor     the clean run of the release ran it at both           runs S49, S52, S53b and S55
        sign-off run                                            derivative levels (15 of 15 and 16 of 16)
RP-4    the README held the release history and       minor     the README holds the design, one picture, one table   the release notes hold every item
        every weakness in 21,600 characters and two             and the status, and the release notes the rest        of the former README
        pictures
======  ============================================  ========  ====================================================  ===================================
