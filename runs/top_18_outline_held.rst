Release 1.3's outline and pins held
===================================

We built release 1.3 (commit 6ebabbe) with ``make -j 2 plane-final top-final`` on this machine,
copied that build folder, and built it again with commit a9f0193, which takes each level's
outline from committed settings. The build files of run release_04 are no longer on this
machine, so every digest below compares our build with the release 1.3 build made here from the
same code, not with the released files. Release 1.2 (commit 0cb5ef8) was built the same way in a
worktree of its own, and its hand-off LEFs were written there by its own make rules.

Cause
-----

Until release 1.3 the partition's floorplan sized the core from the synthesized area at 52%
starting utilization and a height over width of 1.45. The top was then built west to east from
the partition's LEF. The power gates of release 1.3 took 7.3 um\ :sup:`2` off the partition's
netlist, so both outlines shrank and every signal pin moved along its edge (from the two builds
above):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 build
     - Release 1.3 build
   * - partition die
     - 98.658 x 142.290 um
     - 98.604 x 142.020 um
   * - partition netlist area, starting utilization
     - 7,019.2 um\ :sup:`2`, 51.91%
     - 7,011.9 um\ :sup:`2`, 51.98%
   * - top die
     - 326.052 x 298.890 um
     - 325.944 x 298.350 um
   * - notch, south-west corner
     - 233.334, 195.750 um
     - 233.226, 195.750 um
   * - signal pins moved
     - 
     - all 60 of the partition by 0.144 um, all 156 of the top by 0.096 to 0.288 um, none to
       another layer

Fix
---

The die is now a setting of each level (``PLANE_DIE``, ``TOP_DIE`` and ``TOP_NOTCH``), set to
the figures that the release 1.3 build computed. The partition's floorplan derives its core
from the die and stops if that is not a whole number of sites and rows. The top places the
partitions and line buffers by its old rules and stops if one falls outside the held core or
nearer the notch than 4.32 um. We saw each stop once, on settings changed for the test only:
a partition die of 98.6 um gave "core side 96.440 um is no whole number of 0.054 um steps", a
top die 5.94 um narrower stopped the macro placement, which found a line buffer outside the
core, and a notch 5.67 um lower gave
"g_overlap[1].u_overlap_add.u_line_buffer.u_ram (234.336 107.280 267.586 191.280) does not fit
the held outline".

The changed settings are part of every stage's stamp, so the second build ran every partition
and top stage again from the floorplan on (175 s). From the partition's floorplan log::

   FLOORPLAN die 98.604 x 142.020 um (held), core 96.444 x 139.860 um (13488.7 um2), netlist_area 7011.9 um2, starting utilization 51.98%

.. list-table::
   :header-rows: 1

   * - sha256
     - Release 1.3 build
     - Held outline build
   * - partition ``final.def``
     - ``99052bb2bd1232de536ecee3c25285e06fec215cbe4ef4ec19b5011ad0d86839``
     - ``99052bb2bd1232de536ecee3c25285e06fec215cbe4ef4ec19b5011ad0d86839``
   * - partition ``final.gds``
     - ``48c9ce8d55bc0ba46617a3f7d69d7a87900dbd015eeffda7ae72b9c33ace89e9``
     - ``26180b4a20b8e377d2475bbadee8034d48ac0ad72cf1eb4f3163c4943fc56849``
   * - partition ``final.gds``, time stamps zeroed
     - ``95e6e93fa4eca155779fa25a3da87dc28e9755916854fde1817a0795f9a35de0``
     - ``95e6e93fa4eca155779fa25a3da87dc28e9755916854fde1817a0795f9a35de0``
   * - partition ``final.odb``
     - ``f867ed2d0d5d9e1793fd...``
     - equal
   * - partition ``1_floorplan.odb``
     - ``bc4f066471c5304abfc1...``
     - equal
   * - partition LEF (``views/merge_plane.lef``)
     - ``692d4a23396184a6d288...``
     - equal
   * - top ``final.def``
     - ``16b1e5cee5804f912b88...``
     - equal
   * - top ``final.gds``, time stamps zeroed
     - ``1d34bc421d76389e1f1f...``
     - equal

The partition's DEF, databases and LEF are bit-identical. Its GDS is not, because the stream
writer puts the time of writing into every BGNLIB and BGNSTR record: the two files have the
same length, all 852 bytes that differ lie in those 213 records, and with their time stamps set
to zero the digests are equal. ``strmcmp`` finds the two layouts equal. The top's GDS differs
the same way (1,040 bytes, all in time stamps).

Outline check
-------------

``make check-outline`` (commit 0369460) compares each level's hand-off LEF with a reference in
``tests/cases/outline``. It compares the size, origin, foreign point and obstructions (the
notch polygon at the top) and every pin's direction, use, layer and shapes to the nm, power
pins included. The references were written by ``make outline-references`` from the hand-off
LEFs of the release 1.3 build, which the held build writes again byte for byte. A LEF statement
that the check does not read, a missing file or a missing pin fails it. It runs in
``make signoff``, and in ``check-reject`` for the reject revision.

.. list-table::
   :header-rows: 1

   * - LEFs
     - Partition
     - Top
   * - held build, base (``make check-outline``, 2 s)
     - PASS, 62 pins, 111 shapes
     - PASS, 158 pins, 1,148 shapes
   * - held build, reject (after ``make reject-plane-final``, 205 s; ``REVISION=reject``)
     - PASS
     - PASS
   * - release 1.2 build
     - FAIL, 64 differences
     - FAIL, 160 differences

On release 1.2 every pin, the size and the obstructions differ. The first lines::

   FAIL  size: 98.604 142.02 in the reference, 98.658 142.29 in the LEF
   FAIL  pin cfg_frames[0]: M4 RECT 0 64.272 0.084 64.296 in the reference, M4 RECT 0 64.416 0.084 64.44 in the LEF
   FAIL  pin cfg_frames[1]: M4 RECT 0 63.792 0.084 63.816 in the reference, M4 RECT 0 63.936 0.084 63.96 in the LEF
   OUTLINE AND PINS merge_plane FAIL (64 differences)

   FAIL  size: 325.944 298.35 in the reference, 326.052 298.89 in the LEF
   FAIL  pin clk_core: M4 RECT 0 165.408 0.084 165.432 in the reference, M4 RECT 0 165.696 0.084 165.72 in the LEF
   FAIL  pin clk_isp: M4 RECT 0 166.368 0.084 166.392 in the reference, M4 RECT 0 166.656 0.084 166.68 in the LEF
   OUTLINE AND PINS merge_engine FAIL (160 differences)

The release 1.2 LEFs are build outputs and are not kept, so CI runs the check's tests
(``tests/outline``, part of ``make ci-model``) on a small hand-written block instead. Its copy
with one pin moved by 1 nm fails with that pin's message, its copy with a wider outline fails
on the size and the obstructions, and edited copies fail on a changed layer or origin, a renamed
pin, an unread statement, a cut file and a missing file (11 tests, 1 s).

Not run
-------

- No sign-off run and no ``make signoff``. Timing, drop and the other figures of release 1.3 are
  unchanged only because the layouts are. The check was run by its make target, not inside a
  whole ``make signoff``.
- The reject revision's top GDS and hand-off were not built. Its check reads the base top's
  routed database, which both revisions share.
- The targets check still holds the partition's start between 51.5% and 52.05%. It passes on
  the held core (51.98%), and will fail for a netlist that grows, which then needs a decision on
  the outline.
