Release 2.0: the kit's extra DRC rules
======================================

A release run of a block over 10,000 cells leaves the kit's extra DRC rules out, so they
were run once on their own on the final layout of release 2.0, with no flow, synthesis,
simulation or other sign-off run on the machine until they ended. Nothing else ran beside
them but a memory sampler.

How it was run
--------------

The layout is that of the release run (run record "Release 2.0"), built again from a clean
checkout of ``d8a85a3`` with ``make eco FLOW_THREADS=8`` into an empty ``build/`` (9 min).
That rebuilt layout equals the release run's: the routed ECO's DEF has the same SHA-1
(``731b308f24a83ee1...``), as does the global route's database, and the ECO changed 517
cells and 923 nets, as in the closing run (run record "Release 2.0: closing run"). The GDS checked here has the SHA-1 ``ad3578fa4f2b683a...``; a GDS
holds the date of its writing, so it is not byte-equal to the release run's.

The configuration was a copy of ``signoff/belper_fpe.toml`` from that commit with
``[decks] extra_rules = true`` and ``patience = 12``, not committed, run as::

   /usr/bin/time -v signoff run signoff/belper_fpe_drc.toml -D variant=eco --only drc -j 8 --out OUT

It started at 13:47 UTC on 2026-12-26. An earlier start of the same run, on the release
run's own GDS, was ended by a restart of the machine during the extra rules, and nothing of
it is used here. The sign-off command first writes the layout out of its database and merges the
GDS, then runs the main rules in three parts (back end, wells, front end) and the six extra
rule scripts, four at a time. Peak memory per script comes from sampling every process's
resident size every 20 s (505 samples), so a peak shorter than that can be missed. The
machine's used memory never passed 24.2 GB of 47 GB.

Results
-------

Start times are the dates of each script's command file, end times those of its report
file; the seconds are the scripts' own run times from their logs.

.. list-table::
   :header-rows: 1

   * - script
     - start (UTC)
     - end (UTC)
     - time
     - peak memory
     - markers
   * - layout export and GDS merge
     - 13:47
     - 13:57
     - 10 min
     - 5.6 GB (the command itself)
     - -
   * - extra rules 1
     - 13:57
     - 14:18
     - 22 min (1,294 s)
     - 2.9 GB
     - 0
   * - main rules, back end
     - 14:18
     - 14:37
     - 19 min (1,127 s)
     - 4.8 GB
     - 0
   * - extra rules 2
     - 13:57
     - 14:38
     - 41 min (2,471 s)
     - 5.0 GB
     - 0
   * - main rules, wells
     - 14:38
     - 14:55
     - 17 min (1,011 s)
     - 2.6 GB
     - 0
   * - extra rules 5
     - 14:37
     - 15:03
     - 26 min (1,529 s)
     - 5.2 GB
     - 0
   * - main rules, front end
     - 14:55
     - 15:15
     - 20 min (1,174 s)
     - 6.7 GB
     - 0
   * - extra rules 3
     - 15:03
     - 15:45
     - 42 min (2,534 s)
     - 5.7 GB
     - 0
   * - extra rules 4
     - 13:57
     - 16:12
     - 2 h 15 min (8,102 s)
     - 4.8 GB
     - 0
   * - extra rules 0
     - 13:57
     - 16:19
     - 2 h 22 min (8,545 s)
     - 8.0 GB
     - 0

Excerpt of the command's output and of ``time``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9142 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL belper_fpe_drc (not signed off): 1 passed; not run: lock, design, ...
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:32:30
   Maximum resident set size (kbytes): 8674656
   Exit status: 0

Each extra rule script's log ends with ``Number of DRC errors for maximum rule set: 0``, and
none of the nine report databases holds an item.

Every script ended, and none reported a marker, so the layout of release 2.0 is clean under
the kit's extra rules as well as its main rules. The whole check took 2 h 32 min with 8
cores, against 3 h 30 min for 1.1's larger layout (run record "Release 1.1: the kit's extra
DRC rules"); extra rules 0 again took longest, 2 h 22 min, and held the most memory, 8.0 GB
sampled and 8.7 GB by ``time``'s figure for the largest descendant.

Not checked
-----------

* Density rules (the configuration does not ask for them), and the inside of the SRAM
  macros, which the kit's decks treat as black boxes.
* The GDS checked is a rebuild of the release run's layout from the same commit, equal to it
  by its DEF and global-route database, not the release run's own GDS file, which was
  lost with the machine.
