Release 1.1: the kit's extra DRC rules
======================================

A release run of a block over 10,000 cells leaves the kit's extra DRC rules out, so they
were run once on their own on the final layout of release 1.1, first in a session and
with no flow, whole-design synthesis or other sign-off run on the machine until they
ended. Planning, review, RTL writing, unit tests and unit-level synthesis of release 2.0
went on beside them.

How it was run
--------------

The layout is the GDS of the release run of 1.1 (a clean checkout of ``6d84714``, built by
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release``). The configuration was a copy of
``signoff/tone_tag.toml`` from that commit with ``[decks] extra_rules = true`` and
``patience = 12``, not committed, run as::

   /usr/bin/time -v signoff run signoff/tone_tag_drc.toml --only drc -j 8 --out OUT

It started at 15:47 UTC. The sign-off command first holds the GDS to the database, then
runs the main rules in three parts (front end, back end, wells) and the six extra rule
scripts, four at a time. Peak memory per script comes from sampling every process's
resident size every 20 s, so a peak shorter than that can be missed. The machine's used
memory never passed 32.5 GB of 47 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - script
     - start (UTC)
     - end (UTC)
     - time
     - peak memory
     - markers
   * - database hold and GDS merge
     - 15:47
     - 16:01
     - 14 min
     - 6.7 GB (the command itself)
     - -
   * - extra rules 1
     - 16:01
     - 16:34
     - 33 min
     - 3.9 GB
     - 0
   * - extra rules 2
     - 16:01
     - 16:57
     - 56 min
     - 6.2 GB
     - 0
   * - main rules, back end
     - 16:34
     - 16:58
     - 24 min
     - 8.5 GB (largest of the three main parts)
     - 0
   * - main rules, wells
     - 16:58
     - 17:21
     - 23 min
     - (as above)
     - 0
   * - main rules, front end
     - 17:22
     - 17:51
     - 30 min
     - (as above)
     - 0
   * - extra rules 5
     - 16:57
     - 17:29
     - 31 min
     - 6.3 GB
     - 0
   * - extra rules 3
     - 17:29
     - 18:33
     - 64 min
     - 7.0 GB
     - 0
   * - extra rules 4
     - 16:01
     - 19:02
     - 3 h 1 min
     - 5.9 GB
     - 0
   * - extra rules 0
     - 16:01
     - 19:17
     - 3 h 16 min
     - 8.2 GB
     - 0

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12585 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
               RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked
   SIGNOFF PARTIAL tone_tag (not signed off): 1 passed; ...
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:29:53
   Maximum resident set size (kbytes): 10443592

Every script ended, and none reported a marker, so the layout of release 1.1 is clean
under the kit's extra rules as well as its main rules. The whole check took 3 h 30 min with
8 cores. The largest single process held 10.4 GB (``time``'s figure for the largest
descendant). The extra rules script 0, which the out-of-memory killer stopped on the layout
of ``431ea83`` while flow runs shared the machine, needed 8.2 GB and 3 h 16 min alone.

Not checked
-----------

* Density rules (the configuration does not ask for them), and the inside of the SRAM
  macros, which the kit's decks treat as black boxes.
* End times are the dates of each script's report file, and start times those of its
  command file.
* The layout of release 1.0 was not run again with the extra rules. Release 1.1 changes
  Metal1 to Metal3 in 13 nets only, so only those layers differ from 1.0's.
