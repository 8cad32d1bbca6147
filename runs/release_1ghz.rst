Release 1.2 runs, the 1.0 GHz grade (S12 to S14)
================================================

Release 1.2 is the 1.0 GHz grade: the 1.1 sources implemented afresh at a
1.0 ns clk by the release 1.0 flow scripts, for the slot of release 1.0.
Every run below is a whole make target from a clean clone of the
repository beside the lock folder, with an empty build folder and the flow
on eight threads.

Releases 1.0 and 1.1 after the flow changes (S12)
-------------------------------------------------

The grade made the flow's folders, netlist, constraints and two settings
(root delay and threshold swap) into variables whose defaults are release
1.0's. S12 ran ``make signoff-r11 SIGNOFF_JOBS="-j 6"`` at e692db6, the
first commit with every shared flow script in its final form but for one
line of the threshold swap, which release 1.0 and 1.1 never reach (the
swap is off for them). It rebuilt release 1.0 from its RTL and patched it
into release 1.1, and took 66 min 12 s beside other runs.

.. code-block:: text

   SIGNOFF PASS orne_vmu_r11: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       6 of 6 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       21 of 21 items passed
   17 passed, 0 open, 0 failed                         (floorplan check)
   PASS share         1.1% SLVT (459 of 42397 instances; LVT 2391, RVT 39547); at most 25%
   SCAN PASS: 26 chains, 16445 flops of build/r11/pnr/9_r11.v shifted, cycles 913 period 10.0 ns
   XCHECK PASS (1.1 RTL and 1.1 netlist), BUMPS PASS, check_views: PASS
   clk      all     16426    321.1    311.0    328.9     17.8   (SS)

Both rebuilt DEFs keep the SHA-256 of their releases:

.. code-block:: text

   f393870530e29d17f0d82bcb356832bb0848bc61825ac3539fa0eaeac17d258f  build/pnr/7_eco.def      (release 1.0)
   fbe4711c3a9476cdc64034dabf35d45b68a1a76a5c91ff8829c3b40615c4ceae  build/r11/pnr/9_r11.def  (release 1.1, as in S9 and S10)

Before S12 the working checkout rebuilt release 1.0 after the variables
and again after the threshold swap were added, and the DEF had the first
hash above both times. S12 covers the root delay, and S13 and S14, which
rebuild release 1.0 first, cover the last line of the swap.
