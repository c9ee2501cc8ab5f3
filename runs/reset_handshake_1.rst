Core reset handshakes and PASS_CYCLES_HI: bench before and after
================================================================

Two faults of release 1.3's top RTL (commit b8e182e) and their bench runs.

``lane_tready`` and ``res_tvalid`` were the ``rst_n`` pin ANDed with the
port registers, which the pipelined core reset cleared only at the third
(lane port) and fifth (result port) ``clk`` edge after the fall. A core reset
shorter than about three cycles let ``lane_tready`` rise again right after
its release, so the FFT transferred beats that the reset behind them then
cleared, and ``res_tvalid`` offered one word of the reset pass without its
last flag. A core reset of any length drove both outputs from the
asynchronous pin, between clock edges. Commit 4e62008 clears the lane
port's ready register and the result port's valid registers from the
synchronized core reset at the first edge it is seen, and a closing flag
holds the result port until the pipelined reset arrives. Both outputs are
now those registers.

Node 5 register 3 read the live status copy, so ``PASS_CYCLES_LO`` and
``PASS_CYCLES_HI``, read in two frames, could come from different copies.
The ring node now strobes each read, and a ``PASS_CYCLES_LO`` read loads the
high byte of the same copy into the register that ``PASS_CYCLES_HI``
returns.

Tests
-----

The bench run ``r5_r6_s4_resets`` gained core resets of 0.3 ns and of 0.7,
1.2, 1.5, 2.2 and 3.3 cycles, falling 0.1, 0.4 and 0.8 ns after an edge
that takes a beat, six in a lane stream and four more in a result stream,
and a ``PASS_CYCLES_LO`` read followed by a new pass and a core reset before
the ``PASS_CYCLES_HI`` read, then a ring reset before another. Its reset
watch checks that both handshakes change only on ``clk`` edges, stay low from
the second edge after the fall until ``lane_tready`` rises, which must be no
sooner than 578 cycles after the release, and that no result word is offered
before that.

Each run below is the simulator on the RTL with the kit's cell models
(``tools/simulate.sh``, seed 1, the committed bench of commit 4e62008):

=============================== ================================= ===============
RTL                             result                            first failures
=============================== ================================= ===============
release 1.3 (b8e182e)           BENCH FAIL, 5,979 errors          see below
release 1.3 with the new        BENCH FAIL, 2 errors              see below
handshakes (old ring alone)
commit 4e62008                  BENCH PASS                        none
=============================== ================================= ===============

::

    release 1.3 RTL
    BENCH FAIL: 9110.895 ns, cycle 9662: lane_tready 0 or res_tvalid 0 changed between clk edges
    BENCH FAIL: 84382.941 ns, cycle 89483: lane_tready 1 during a core reset, 1 cycles after rst_n rose
    (then "lane_tready fell after it had risen" in every cycle up to the 578th)

    old ring with the new handshakes
    BENCH FAIL: 147178.217 ns, cycle 156074: ring node 5 register 3: expected 19, got 00 (mask ff)
    BENCH FAIL: 155208.217 ns, cycle 164590: ring node 5 register 3: expected 00, got 19 (mask ff)

The first of the two ring failures is the read after the core reset, which
cleared the live copy; the second is the read after the ring reset, before
any ``PASS_CYCLES_LO`` read. The bench prints its first 40 failures only.
A diagnostic copy of the bench with the check between edges and the
``lane_tready`` monitor turned off, and the earlier form of the watch, also
showed the result port's fragment on the release 1.3 RTL, as the
scoreboard's ``result stream with no pass expected`` (three times, at cycles
98,379, 107,834 and 117,322); that copy is not committed.

With the mend every bench run passes in sign-off's bench check (16 of 16
items, the main bench's 12 runs and the top's second bench, 42 s), and the
mutant score of ``ahm_top`` passes: 28 of 30 over all modules and 17 of 20
in control logic, 16 of 20 by the main bench alone (``signoff run
signoff/ahm_top.toml --only lock,design,bench,coverage,mutants``, 6 min 35 s
at ``-j 8``, commit 4e62008). Its survivors are listed in the README.

Layout
------

The routing stage's incremental session now spans the legalization after
timing repair (commit cc05093). In make signoff 7 and 8 legalization moved
no cell at any level, so the session routed no net again:

::

    route: legalization moved 0 cells, 0 nets routed again

The slice's and the statistics partition's layouts are those of release 1.3
byte for byte (``final.def``, ``final.v``, ``final.gds``; make signoff 7).
