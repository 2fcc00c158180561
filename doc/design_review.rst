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
third worked concrete cases through the plan of revision A1 (rows AR). Each row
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
        green in A1, since meters are zero after                property of the rule; listed in the README
        reset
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
