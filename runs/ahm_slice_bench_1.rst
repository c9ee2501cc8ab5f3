ahm_slice bench 1: the slice's own bench and its surviving mutants
==================================================================

The slice's sign-off tested the slice only inside the top's testbench, as
``dut.u_slice0``. Three control mutants survived there in the base slice and
two in the clipping revision:

* 95 (revision: 96), ``ahm_slice_readback.v:110``, ``fresh_request`` stuck
  at 1 as the condition that loads ``pass_epoch``;
* 104 (revision: 105), ``ahm_bank.v:32``, ``read_slot`` of bank 1 stuck at 1
  in its clear grant;
* 111, ``ahm_slice_input.v:119``, ``started`` inverted.

Cause
-----

Each mutant changes the slice only for inputs that the top never gives it.
The statistics partition changes ``rb_req_epoch`` only together with
``rb_req``, so a ``pass_epoch`` that follows ``rb_req_epoch`` in every cycle
holds the right value anyway. The top changes ``cfg_subband_width`` only at
slot ends, so a width that is taken in every cycle after the first beat
gives the same subbands. The top holds ``lane_tready`` low until the banks
are clear, so no update or readback read meets the clear, and a bank that
also issues clear rows in its write slots shows nothing.

Fix
---

The new testbench ``tb/ahm_slice_tb.sv`` drives ``ahm_slice`` alone at its
ports, with a small reference of its subband counters and of both pages of
records (the lane arithmetic and the add stage are the reference model's
functions). It drives every input from the falling edge, and random values
on every lane input between beats and on ``rb_req_epoch`` outside requests.
It checks every readback beat, ``rb_epoch`` and ``rb_last``, the status
counters in every cycle, and the cycle in which ``stat_ready`` rises. Three
tests, two seeds each, run as an extra bench in ``signoff/ahm_slice.toml``
and ``signoff/ahm_slice_eco.toml``:

============== =============================================================================
test           what it varies
============== =============================================================================
request_epoch  five slots of 6 to 14 REs with random gaps, each readback requested
               mid-slot so that it waits for the slot end or for the previous readback
width          ``cfg_subband_width`` random in every cycle (0 to 9), one value held on the
               first beat and on each slot end
clear          a reset in mid-readback and mid-slot, then beats between cycles 255 and 517
               and their readback while the bank clear still runs
============== =============================================================================

Three rules that these tests need were not stated exactly enough, so
"Quemado-AHM interfaces" now gives them under "Slice ports" and "Requests
that meet": ``rb_req_epoch`` is read only while
``rb_req`` is high, ``cfg_subband_width`` is taken in every cycle up to and
including the first beat after reset, and a new row of the table gives
the clear's order, the cycle in which ``stat_ready`` rises (517) and
the outcome of an update or readback read that meets the clear. All three
follow the RTL.

Results
-------

Every mutant of the list is caught by the new bench, in direct runs and
in ``signoff run signoff/ahm_slice.toml --only bench,coverage,mutants -j 2``
at commit e5f8521::

    PASS  mutants      2 of 2 items passed, 1103 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The revision ran the same checks from a copy of
``signoff/ahm_slice_eco.toml`` and its design description whose paths
point to a fresh copy of the patched sources (``make eco-source`` with
``ECO_SOURCE`` set to a folder of its own), because the copy in
``build/eco/source`` was made before the bench existed. The patch applied
without offset or fuzz, and the copy's RTL and model equal those of
``build/eco/source``::

    PASS  mutants      2 of 2 items passed, 886 s
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

In both runs the bench check passed its 15 items and gave the recorded
figures unchanged (``bench_samples_per_cycle=8
bench_stats_pass_cycles=8555``), and the six runs of the new bench passed
on the unmutated RTL.

======== ======= ============== =================================================================
level    mutant  before         after
======== ======= ============== =================================================================
slice    95      survived       caught, ``test=clear,seed=1``: no readback running at the reset
slice    104     survived       caught, ``test=clear,seed=1``: antenna 8 reads back as zero
slice    111     survived       caught, ``test=width,seed=1``: records in the wrong subbands
revision 96      survived       caught, ``test=clear,seed=2``: ``rb_epoch`` 3 where 0 is expected
revision 105     survived       caught, ``test=clear,seed=2``: antenna 8 reads back as zero
slice    control 17 of 20 (85%) 20 of 20 (100%)
revision control 18 of 20 (90%) 20 of 20 (100%)
======== ======= ============== =================================================================

The direct runs built the new bench around the mutated slice of the last
whole sign-off of each revision (its ``mutants/mutated.v``, with the mutant
chosen by ``+signoff_mutant``) and ran all six runs of each mutant from
all-ones memories, as its mutant runs do. With 95 all six runs fail.
``pass_epoch`` follows the random ``rb_req_epoch``, so a readback starts
for the wrong epoch or never starts (``readback of epoch 0 not finished
8000 cycles after its request``). With 104 both clear runs fail. Bank 1
also issues clear rows in its write slots, whose writes land in its read
slots and take the reads of the updates and the readback, so the records
of antennas 8, 10, 12 and 14 read back as zero. With 111 both width runs
fail. The width follows ``cfg_subband_width`` in every cycle after the
first beat, so samples land in other subbands. The revision's 96 and 105
fail in the same runs with the same messages.

Lines and branches stay at 100% (293 of 293 lines and 135 of 135 branches,
300 and 139 in the revision), which the top's bench already reached alone.

Netlists
--------

We did not run the sign-off's gatesim check, because it repeats the top's
testbench as well, from four starts on two netlists, which took about half
an hour in the last whole sign-off. The new bench alone ran instead on the
synthesized and the final netlist of each revision, flattened as that
sign-off flattened them (its synthesis netlist and final DEF are the same
files as in ``build/``), from three random starts and from all ones. All 48
runs of the base slice passed, and so did all 48 of the revision.

Not checked
-----------

The new bench does not test the two ways a readback stops (a beat of epoch
``e + 2`` and a request with another epoch), illegal pairs, collisions or
hazards, which the top's bench covers. Nor does it read page 1 after beats
before ``READY``, whose stale rows the interface document now states but no
test sees.
