.. ===========================================================================
.. handoff.rst : hand-off views of the partition and the top
.. ===========================================================================

=====================================
Gwalior-RFD Hand-off
=====================================

1 Hand-off Folder
=================

The partition ``rfd_decode`` is handed off as a hard macro, and the top
``rfd_top`` as a routed block whose stream holds the four copies
``u_decode0`` to ``u_decode3``. ``make handoff`` writes the release that
the checkout builds, from the final databases of both levels, into
``build/handoff/`` (``HANDOFF`` names another folder). Releases 1.0 and 1.1
are rebuilt from their tags (README, Releases): 1.0 by ``make handoff`` and
1.1 by ``make handoff-eco``, whose top files came from the database of the
reset ECO and whose partition files were copies of the 1.0 hand-off's.
From release 1.2 the 1.1 function is built directly, so ``make handoff``
writes both levels anew. The targets depend on the layout
stages through the flow's own rules, so a stage runs first only where its
content stamp shows changed inputs. Scratch files go to
``build/handoff_work/``.

Each file whose format allows a comment begins with one line that names the
target, the script and the database it came from. ``MANIFEST`` lists every
file with its size, SHA-256 and generator.

The table below lists the files of the partition.

.. table:: Hand-off files of rfd_decode

   ============================ ==================================================================
   File                         Content
   ============================ ==================================================================
   ``rfd_decode.lef``           abstract of the routed partition, every used layer blocked
   ``rfd_decode_slow.lib``      timing view at SS
   ``rfd_decode_fast.lib``      timing view at FF
   ``rfd_decode_typical.lib``   timing view at TT
   ``rfd_decode.v``             routed netlist, without supply connections
   ``rfd_decode.slow.spef``     extracted parasitics of every routed net
   ``rfd_decode.fast.spef``     the same parasitics, see section 2.2
   ``rfd_decode.typical.spef``  the same parasitics, see section 2.2
   ``rfd_decode.pins.csv``      pin table of the final DEF, see section 2.4
   ``rfd_decode.floorplan.def`` floorplan of the partition
   ============================ ==================================================================

The table below lists the files of the top.

.. table:: Hand-off files of rfd_top

   ============================ ==================================================================
   File                         Content
   ============================ ==================================================================
   ``rfd_top.v``                routed netlist, the partitions as instances of ``rfd_decode``
   ``rfd_top.slow.spef``        extracted parasitics of the top's own nets
   ``rfd_top.fast.spef``        the same parasitics, see section 2.2
   ``rfd_top.typical.spef``     the same parasitics, see section 2.2
   ``rfd_top.func.sdc``         functional constraints as the timer resolved them
   ``rfd_top.shift.sdc``        scan shift constraints as the timer resolved them
   ``rfd_top.floorplan.def``    floorplan of the top
   ``rfd_top.gds.gz``           routed stream with the partition's stream merged, compressed
   ``rfd_top.gds.gz.sha256``    checksum of the compressed stream, with its origin
   ``MANIFEST``                 size, SHA-256 and generator of every file above
   ============================ ==================================================================

2 Generators
============

The table below gives the target and script that write each file. The
level's target is ``handoff-rfd_decode`` or ``handoff-rfd_top``, and
``handoff`` runs both and then writes ``MANIFEST``.

.. table:: Generators

   ============================ ====================== =================================================
   File                         Target                 Script and session
   ============================ ====================== =================================================
   LEF, Liberty                 ``handoff-rfd_decode`` ``flow/views.tcl``, one session a corner
   netlists                     level's target         copy of ``final.v`` from ``flow/final.tcl``
   SPEF                         level's target         ``scripts/handoff_spef.tcl``, one session a level
   SDC                          ``handoff-rfd_top``    ``scripts/handoff_sdc.tcl`` in OpenSTA, one session a mode
   pin table                    ``handoff-rfd_decode`` ``scripts/handoff.py pins``
   floorplans                   level's target         copy of ``floorplan.def`` from ``flow/floorplan.tcl``
   stream                       ``handoff-rfd_top``    ``gzip -n -9`` of ``build/rfd_top/final.gds``
   checksum                     ``handoff-rfd_top``    ``scripts/handoff.py record``
   ``MANIFEST``                 ``handoff``            ``scripts/handoff.py manifest``
   ============================ ====================== =================================================

2.1 Partition views
-------------------

The view stage of the flow runs again, once a corner, on
``build/rfd_decode/final.odb``. The database is linked into
``build/handoff_work/rfd_decode/``, so that the rebuilt views are written
there and the views that the top reads in ``build/rfd_decode/views/`` stay
untouched. Each session loads one corner and the functional constraints
without port drivers, as the flow's own view stage does. The work copies
keep the bytes of the layout tool, without the comment line, so that they
can be compared with the top's views byte for byte. On the development copy
of section 3 all four were equal to the views that the top was laid out
with.

2.2 Parasitics
--------------

Each level is extracted once, by the layout tool from its ``final.odb``
with the platform's ``rcx_patterns.rules``. ASAP7 has one RC rule set, so
the slow, fast and typical files of a level hold the same extraction under
three names, and their SHA-256 in ``MANIFEST`` are equal. The ``*DATE``
field is left empty by the writer.

The top's SPEF holds the top's own nets up to the partition pins. A flat
analysis reads ``rfd_decode.slow.spef`` under each copy's instance path. The
partition's input wires must then be joined to the top's nets that drive
them, as Gwalior-RFD Flat Timing, section 1 describes, or the drivers in the
top do not see them.

2.3 Constraints
---------------

``constraints/rfd_top.func.sdc`` and ``constraints/rfd_top.shift.sdc``
(from release 1.1 with 610 ps on ``rst_n`` in place of 200 ps) source other files and a helper that places the port
budgets at the mean clock arrival of the registers. The hand-off SDC is resolved by OpenSTA, which
reads the slow libraries, the partition's slow view, ``rfd_top.v`` and
``rfd_top.slow.spef`` of the hand-off folder, takes the clock tree as built,
reads the mode's SDC and writes it back with ``write_sdc -no_timestamp``. The
written file needs no helper and no other file. Each port budget names its
reference register with ``-reference_pin``, chosen at SS. Times are in ps
and loads in fF, the units of the ASAP7 libraries, and the file holds no
``set_units``.

The layout tool can write the same file, but it chose another reference
register than OpenSTA, the timer of sign-off. The table below gives worst
slack at SS in OpenSTA on the hand-off netlist and slow SPEF of the
development copy, with the project's SDC, the hand-off SDC and the layout
tool's file.

.. table:: Worst slack at SS by constraint file

   ====== ================================== ============ ===========
   Mode   Constraints                        Setup (ps)   Hold (ps)
   ====== ================================== ============ ===========
   func   ``constraints/rfd_top.func.sdc``   -7.01        31.79
   func   ``rfd_top.func.sdc``, hand-off     -7.01        31.79
   func   written by the layout tool         -7.01        28.82
   shift  ``constraints/rfd_top.shift.sdc``  9055.59      27.40
   shift  ``rfd_top.shift.sdc``, hand-off    9055.59      27.40
   ====== ================================== ============ ===========

2.4 Pin table
-------------

``rfd_decode.pins.csv`` is written from ``build/rfd_decode/final.def``. It
holds every signal pin, and leaves the supply pins to the LEF. A pin's place
is the centre of its first shape, and its edge is the die edge nearest to
that centre. Rows are sorted by edge (north, east, south, west) and along
each edge by increasing coordinate. The development copy gave 397 pins, all
on the east edge.

The table below lists the columns.

.. table:: Columns of the pin table

   ============= ==========================================
   Column        Content
   ============= ==========================================
   ``pin``       port name, bus bits as ``name[i]``
   ``direction`` ``input``, ``output`` or ``inout``
   ``edge``      ``north``, ``east``, ``south`` or ``west``
   ``layer``     metal layer of the pin shape
   ``x_um``      x of the shape's centre, um
   ``y_um``      y of the shape's centre, um
   ============= ==========================================

2.5 Floorplans
--------------

The floorplan DEF of each level is the one that the floorplan stage writes
beside its database. It holds the die, rows, tracks, pins, blockages, taps
and the placed macros and partitions, and it lists the rest of the netlist
unplaced. Read back in OpenROAD with the platform's LEF and the partition's
abstract, the development copy gave the figures below.

.. table:: Floorplan DEF contents, development copy

   =========== ================ ====== ====== ========= ==========================
   Level       Die (um)         Rows   Pins   Blockages Placed macros
   =========== ================ ====== ====== ========= ==========================
   rfd_decode  122.958 x 105.84 791    397    2         3 SRAMs
   rfd_top     447.12 x 223.56  2104   765    6         4 partitions and 4 SRAMs
   =========== ================ ====== ====== ========= ==========================

2.6 Stream and checksum
-----------------------

``rfd_top.gds.gz`` is ``build/rfd_top/final.gds`` compressed by ``gzip -n
-9``, which stores no name or time. ``rfd_top.gds.gz.sha256`` is checked
with ``sha256sum -c``. Its comment lines give the uncompressed stream's
size and SHA-256, the commit (``git rev-parse HEAD``) and whether tracked
files differed from it, and the verdict of ``build/signoff/rfd_top/report.json``
with whether that run judged this stream, by the stream's SHA-256 among the
run's inputs. The commit is that of the checkout in which ``make handoff``
ran. It built the stream only where the tree was clean and the layout
stages were brought up to date in that checkout.

``make handoff HANDOFF_RELEASE=1`` fails unless a sign-off run with the
verdict PASS judged this stream. It was seen to refuse the development copy
with no report, with the top's sign-off report of another stream (FAIL),
and with a copy of that report set to PASS. It accepted a copy set to PASS
whose inputs named this stream.

3 Reproducibility
=================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
1c00916, with an empty build folder, and ``make handoff HANDOFF_RELEASE=1``
after it in the same clone (runs/release_1.0.txt). The same targets ran in
the main build folder, whose layouts had been built stage by stage during
closure. The table below states what the two gave.

.. table:: Same bytes on a rebuild

   =================== ================================================
   Files               Clean clone against the main build folder
   =================== ================================================
   DEF, netlists       same, both levels
   streams             same, both levels
   LEF, Liberty        same
   SPEF                same
   SDC                 same
   pin table           same
   floorplans          same
   compressed stream   same, gzip 1.13
   checksum file       differs in its commit and tree line only
   ``MANIFEST``        differs in the checksum file's line only
   =================== ================================================

The compressed stream of release 1.0 is 22,696,950 bytes with SHA-256
``7864c4a7782508446dc5041022554b8cdc07a8aab022b91ec101c1441d9555af``, from
a stream of 189,541,964 bytes with SHA-256
``9b9182b331b3d6566d725ac509d7a5f8ed1ee7fc79dd7207e03c60b295a48fe7``. Its
checksum file, as the clean clone wrote it, is committed as
``runs/rfd_top.gds.gz.sha256``, and that clone's ``MANIFEST`` as
``runs/handoff_MANIFEST.txt``. Another gzip version can compress to other
bytes, and the checksum file's comment lines name the uncompressed stream's
SHA-256 for that case. Every run of the flow used four threads.

Release 1.1 was rebuilt the same way: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 3828b32, then ``make
handoff HANDOFF_RELEASE=1`` and ``make handoff-eco HANDOFF_RELEASE=1`` in the
same clone (runs/release_1.1.txt). The rebuilt 1.0 stream passed
``sha256sum -c runs/rfd_top.gds.gz.sha256``, so the 1.1 flow still rebuilds
release 1.0 to the byte. The 1.1 compressed stream is 22,695,008 bytes with
SHA-256 ``7c5f087898f2ad7359e6131ff72fb33ad401155ad88340398dd50af398d0503b``,
from a stream of 189,538,722 bytes with SHA-256
``e6f1a3bc65dbc97624a87d271e8e8b00b69b7593158c677027f3d475c3fe0e64``. Its
checksum file is committed as ``runs/rfd_top_1.1.gds.gz.sha256`` and the
clone's ``MANIFEST`` as ``runs/handoff_1.1_MANIFEST.txt``. The main build
folder gave the same files, but for the checksum file's commit and tree
line and that file's line in ``MANIFEST``. The 1.1 folder's partition files
are the 1.0 folder's, byte for byte.

Release 1.2 was rebuilt the same way: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 653695d, then ``make
handoff HANDOFF_RELEASE=1`` in the same clone (runs/release_1.2.txt), which
took 696 s and rebuilt the layout stages from scan stitching first, to the
same bytes. Its compressed stream is 23,296,484 bytes with SHA-256
``8ab20689f9c343de528d688d6c3cf4bf2f91f2fe09caedf2642e539f640e90f6``, from a
stream of 193,800,534 bytes with SHA-256
``afe00810b07a6bc35a1ec74dc69eca40e8e8fcfa27413660df452c766c7265da``, the same
as the main build's. Its checksum file is committed as
``runs/rfd_top_1.2.gds.gz.sha256`` and the clone's ``MANIFEST`` as
``runs/handoff_1.2_MANIFEST.txt``. The release carries the tag ``v1.2``.

4 What Is Committed
===================

The project commits no netlist, stream or SPEF. The partition's LEF and
Liberty views are committed under ``views/``, where each sign-off compares
them with the views just built. The other hand-off files are built by the
targets above, which are committed with their scripts. A compressed stream
over 50 MB is never committed, and its checksum file and target are
committed in its place. The release's stream is 22.7 MB compressed, under
that bound, but it is not committed either, since the project commits no
stream of any size.

5 Open Points
=============

* Sign-off does not yet compare the top's partition views with the rebuilt
  ones in ``build/handoff_work/rfd_decode/views/``.
* The SDC names reference registers chosen at SS. Sign-off times each
  corner in a session of its own and chooses them there, so timing at FF
  with this file can differ from sign-off's.
* The partition's own constraints are not part of the hand-off.
