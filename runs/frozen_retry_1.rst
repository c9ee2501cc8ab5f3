Revised top's frozen check, tried again
=======================================

``signoff run signoff/ahm_top_eco.toml --only frozen -j 4`` with sign-off
1.6d, in a checkout of the release commit 61680d9 whose build folder is make
signoff 8's, so that the revised top's layout and the base top's are those of
release 1.4. The check stops as it did in make signoff 8, in 6 s, before it
compares anything:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF PARTIAL ahm_top_eco (not signed off): 0 passed; open: frozen; ...

The revised top's ``final.def`` is the base top's byte for byte, which is
what its ``[frozen]`` table asks (``keep`` of ports, netlist, clock tree,
placement, pins, pin order and outline). The row stays open with its
``tool:`` reason, and ``make check-top-eco-unchanged`` stands in for it. The
metal-only top has the same layout files and was not run again.
