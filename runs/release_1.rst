Release 1: the release bars at the partitions
=============================================

``signoff run signoff/LEVEL.toml --release -j 2`` ran at ``ahm_slice``,
``ahm_stats`` and ``ahm_slice_eco`` in a clone of commit 130e624, on the
final databases that make signoff 1 built, which equal those of make
signoff 2 byte for byte. At a release nothing may be open and an extra
testbench does not count; that commit has no extra testbench yet, so the
mutant scores below are the main testbench's::

    SIGNOFF PASS ahm_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

============== ======= ======== ======== ======== ========
level          verdict mutants  control  lines    branches
============== ======= ======== ======== ======== ========
ahm_slice      PASS    100%     85%      100%     100%
ahm_stats      PASS    86.7%    95%      99.34%   98.60%
ahm_slice_eco  PASS    100%     90%      100%     100%
============== ======= ======== ======== ======== ========

The bars left nothing open at these three levels. The runs took 52 to 73
minutes each, with two jobs apiece, beside the tops' sign-offs.

Not run: the release bars at ``ahm_top`` and ``ahm_top_eco``. A whole top
run takes about 1.5 hours alone, and there was no room for it beside make
signoff 2. The revised top cannot pass them while ``frozen`` is open,
since nothing may be open at a release.
