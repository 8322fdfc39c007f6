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
``u_decode0`` to ``u_decode3``. Every hand-off file is written by ``make
handoff`` from the final databases of both levels into one folder,
``build/handoff/`` by default (``HANDOFF`` names another). The target
depends on the layout stages through the flow's own rules, so a stage runs
first only where its content stamp shows changed inputs. Scratch files go
to ``build/handoff_work/``.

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

``constraints/rfd_top.func.sdc`` and ``constraints/rfd_top.shift.sdc`` source
other files and a helper that places the port budgets at the mean clock
arrival of the registers. The hand-off SDC is resolved by OpenSTA, which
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

The development copy holds the final databases, netlists, DEF and streams
of both levels as built at commit 0b691c4, with local changes in the
working tree. ``make handoff BUILD=build/handoff_dev HANDOFF_AS_BUILT=1
THREADS=2`` read it as it stood and took 3.5 minutes. Two such runs, each
into empty folders, gave byte-identical files, all 20 of them. The stream
compressed twice from the same ``final.gds`` gave the same bytes. The
compressed stream was 22,563,654 bytes with SHA-256
``472425d7957b0a22b5f429751abc304dfe7e5c1f465c090223397868a2e60904``. These
figures are of the development copy, not of a release.

The table below states what a rebuild gives.

.. table:: Same bytes on a rebuild

   =================== ================================ ==================================
   Files               From the same final databases    From a clean checkout
   =================== ================================ ==================================
   LEF, Liberty        same, tested                     not yet run
   netlists            same, tested (copies)            not yet run
   SPEF                same, tested                     not yet run
   SDC                 same, tested                     not yet run
   pin table           same, tested                     not yet run
   floorplans          same, tested (copies)            not yet run
   stream              same, tested with gzip 1.13      not yet run
   checksum            same for one checkout state      not yet run
   ``MANIFEST``        same for one checkout state      not yet run
   =================== ================================ ==================================

The checksum file records the commit and the tree state, so it changes
with the checkout, and ``MANIFEST`` with it. Another gzip version can
compress to other bytes. Both runs used two threads, and the flow's default
is four. A clean rebuild of both levels to the hand-off has not been run.

4 What Is Committed
===================

The project commits no netlist, stream or SPEF. The partition's LEF and
Liberty views are committed under ``views/``, where each sign-off compares
them with the views just built. The other hand-off files are built by the
targets above, which are committed with their scripts. A compressed stream over 50 MB is never committed, and its checksum
file and target are committed in its place. The development copy's stream
is 22.6 MB compressed, under that bound, but it is not committed either,
since the project commits no stream of any size. The checksum file of the
released stream is committed with the release. None has been made, because
the top has no sign-off run with the verdict PASS.

5 Open Points
=============

* A rebuild from a clean checkout through both layouts to the hand-off has
  not been run.
* Sign-off does not yet compare the top's partition views with the rebuilt
  ones in ``build/handoff_work/rfd_decode/views/``.
* The SDC names reference registers chosen at SS. Sign-off times each
  corner in a session of its own and chooses them there, so timing at FF
  with this file can differ from sign-off's.
* ``make handoff`` has run only on a copy of the build folder, as section 3
  describes, and on ``build/`` itself only as a dry run (``make -n``).
* The partition's own constraints are not part of the hand-off.
