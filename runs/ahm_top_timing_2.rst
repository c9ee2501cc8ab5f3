Top timing: the thinnest paths before and after the spare-cell respin
=====================================================================

Release 1.0's top read +4.0 ps of setup at SS, at the lane capture clock
gate's enable (``runs/ahm_top_timing_1.rst``). The respin of release 1.1
(spare cells in every level) set a target of at least +15 ps for the top's
worst setup at SS. This record gives the top's worst setup paths before and
after, as OpenROAD's extraction of the final layout times them
(``make timing-report``, whose figures equal sign-off's: +26.4 ps setup at
SS and +9.9 ps hold at FF in both), and what changed. The "after" layout
is make signoff 4's (commit d94e4e6, ``runs/make_signoff_4.rst``); the
paths were read in OpenSTA on that layout's final DEF and extraction.

What changed in the flow
------------------------

- The timing ECO repairs on OpenROAD's extraction of the routed DEF
  (``flow/lib/eco_parasitics.tcl``), which times as sign-off does, where
  release 1.0's repaired on the router's own extraction, 12 ps more
  optimistic at the capture gate.
- The top's ECO mends setup up to 15 ps (``flow/ahm_top/eco.tcl``), the
  target, where release 1.0's mended only misses. In this respin it
  started at +25.9 ps of setup and -2.0 ps of hold on its extraction, so it
  mended hold alone, with six delay cells.
- No step moves the capture gate or picks its branch of the tree by hand:
  it stands where placement puts it, at the same place as in release 1.0
  (x 78.5 um, y 155.8 um), and the tree builder clocks it.

Worst setup paths at SS
-----------------------

Before: release 1.0, make signoff 3 (``runs/ahm_top_timing_1.rst``).

============================================ ============ ========
endpoint                                     from         slack
============================================ ============ ========
``u_lane_port.u_capture_gate.u_icg/ENA``     lane_tvalid  +4.0 ps
``u_lane_port.beat_ref[12]`` D               ref_tdata    +16.9 ps
``u_lane_port.beat_ref[4]`` D                ref_tdata    +19.4 ps
``u_lane_port.beat_ref[5]`` D                ref_tdata    +20.1 ps
``u_lane_port.beat_iq[20]`` D                lane_tdata   +20.8 ps
============================================ ============ ========

After: make signoff 4, functional mode, clock ``clk``.

============================================ ============== =========
endpoint                                     from           slack
============================================ ============== =========
``u_result.result_last`` D                   res_tready     +26.4 ps
``u_result.result_valid`` D                  res_tready     +31.4 ps
``u_result.skid_valid`` D                    res_tready     +43.2 ps
``u_result.u_skid_gate.u_icg/ENA``           res_tready     +72.5 ps
``u_result.u_output_gate.u_icg/ENA``         res_tready     +73.0 ps
``u_lane_port.epoch_count[0]`` D             lane_tuser[64] +77.4 ps
``u_lane_port.beat_ref[29]`` D               ref_tdata      +81.1 ps
``u_lane_port.u_capture_gate.u_icg/ENA``     lane_tvalid    +118.9 ps
============================================ ============== =========

The capture gate's path:

============================================ ============ ============
                                             release 1.0  respin
============================================ ============ ============
gate's clock arrival                         426 ps       560 ps
port reference register's clock arrival      743 ps       745 ps
gate's clock ahead of the reference          317 ps       185 ps
enable path from the port                    168 ps       165 ps
buffers on the enable path                   4            4
gate cell                                    ICGx5 (ECO)  ICGx8DC
slack                                        +4.0 ps      +118.9 ps
============================================ ============ ============

Reading
-------

The capture gate gained 115 ps, almost all of it from its clock: the
respin's tree clocks it from a leaf buffer (``clkbuf_leaf_8_clk``, 12
buffers down) where release 1.0's clocked it eight buffers down, so it sees
its clock 134 ps later while the reference register's stays where it was.
The enable path is the same four buffers and AND gate, at the same places
within a few um. So the cause named in release 1.0, the gate's early
clock, is smaller in this tree, but no step of the flow holds it there:
the gate's branch is the tree builder's choice, and the enable still runs
from the port at x 0 to the AND gate of ``lane_tvalid`` and ``ready`` at
x 173 um and back to the gate at x 78 um. A later respin may read less;
the ECO's 15 ps setup margin then repairs the path on sign-off's
parasitics. Placing the AND gate beside the gate, or pinning the gate's
branch, was not tried.

The top's thinnest paths are now the result port's ready input,
``res_tready``, into the result registers, with 26.4 ps at SS. Each carries
hold delay cells that hold repair put in front of them (``hold5180``,
136 ps, and ``hold8360``, 46 ps, on the worst): the flow keeps 30 ps of
hold margin at the top, and these inputs are timed from the port reference
register's clock at the fast corner with the 8 ps uncertainty. The target
of +15 ps holds with 11.4 ps to spare; the flow's 30 ps hold margin at the
top was not revisited.

What was run: make signoff 4's layout and sign-off of ``ahm_top``
(SIGNOFF FAIL there, on the planted fault ``scan_link_skipped`` alone, see
``runs/make_signoff_4.rst``), ``make timing-report LEVEL=ahm_top`` in that
run, and OpenSTA ``report_checks`` to the two endpoints above on its final
DEF and extraction; the release 1.0 figures are quoted from
``runs/ahm_top_timing_1.rst``.
