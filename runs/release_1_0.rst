Release 1.0
===========

Release 1.0 is the design of commit 993a699 with the databases of run C2 (``c1_c2_clean_run.rst``). ``signoff run
--release`` applies the release bars, under which nothing may be open, and was run at both levels on C2's databases
with an output folder of its own, so that C2's sign-off folders stayed as they were.

Slice
-----

Run from a clone of 4e19cad, whose slice RTL, flow, bench, constraints and ``runs/signoff.csv`` rows are those of
993a699, on C2's build folder:

.. code-block:: text

   signoff run signoff/bf_slice.toml --release -j 5 --out build/signoff/bf_slice.release
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1229 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1362 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_bin_cycles=2890 ... setup_slack_ns=0.58465 hold_slack_ns=0.065914 ...
   SIGNOFF PASS bf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

Run from a clone of 0f4f810, which is 993a699 with C2's figures in ``runs/signoff.csv`` (the record check compares
with them), on C2's build folder:

.. code-block:: text

   signoff run signoff/figeac_bf.toml --release -j 8 --out build/signoff/figeac_bf.release
   PASS  lock         2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1981 s
         note: black boxes, not checked inside: bf_slice (passed in .../build/signoff/bf_slice/report.json)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2174 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=103.99 ... setup_slack_ns=0.41861 hold_slack_ns=0.048742 ...
   SIGNOFF PASS figeac_bf: 31 passed; not applicable: frozen, rebuilt, faults

The release runs leave out the kit's extra DRC rules for designs of over 10,000 cells (590 KLayout rules run). C2's
whole sign-off runs, on the same databases, ran 862 rules at both levels and passed. Sign-off notes at every run that
density was not checked, and the SRAMs are black boxes to its DRC and LVS (the kit's own layouts).

Hand-off views
--------------

``make handoff NUM_CORES=2`` in C2's clone (993a699) rebuilt no flow stage and wrote the 21 views of the chip
integration notes, section "Hand-off files", to ``build/handoff`` with their SHA-256 in ``MANIFEST``:

.. code-block:: text

   bf_slice: sign-off verdict PASS
   figeac_bf: sign-off verdict PASS
   handoff inputs: PASS
   ... 69 masters under bf_slice and its blocks, none empty
   ... bf_slice.lef: 34 signal pins, 1 reach no cell, 0 without antenna data
   rc 0
   handoff_bad: the check fails on the bad input, as it must

``make integration-tables`` then wrote the tables in ``doc/generated`` from the same databases. The release's views
are not kept in the repository.
