==================================
Floorplan check on a bad input
==================================

1 Check
=======

``scripts/check_floorplan.py`` holds a placed DEF and the level's layout
settings (``flow/LEVEL/config.mk``) to the floorplan and scan targets:
routing layers, the 54% utilization (within 3 points, since port buffers and
placement repair add cells after the outline is sized), macro keep-outs,
macro order and orientation, channel widths, pin edges, the clock pin, the
supply pin layer, and the scan chains traced from each scan_in to its
scan_out through every scan flip-flop. It exits 1 on a miss and 2 when an
input can't be read. ``make check-floorplan-LEVEL`` runs it on the placed
design.

2 Bad input
===========

The placed stage bank of commit d5dde48 passed with no miss. Two faults were
then put into copies of its inputs: data macro u_data1 was turned from N to FN
in the DEF, and MAX_ROUTING_LAYER was set to M7 in the settings.

::

   sed 's/\(u_data1.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
       build/flow/csc_bank/place/csc_bank.def > /tmp/bad_bank.def
   sed 's/^export MAX_ROUTING_LAYER    = M6/export MAX_ROUTING_LAYER    = M7/' \
       flow/csc_bank/config.mk > /tmp/bad_config.mk
   python3 scripts/check_floorplan.py --level csc_bank --def /tmp/bad_bank.def --config /tmp/bad_config.mk

The check found both and exited 1. Its failing lines were:

::

   MISS  routing layers end at M6 (MAX_ROUTING_LAYER = M7)
   MISS  macros and orientations in x order: [('fakeram_256x64', 'FN'), ('fakeram_256x128', 'FN'),
         ('fakeram_256x128', 'FN'), ('fakeram_256x128', 'FN'), ('fakeram_256x128', 'N')]
   FLOORPLAN FAIL: 2 misses

With the macro order wrong, the channel and pin-facing checks of the pairs are
not run, since the pairs can't be told apart. A missing DEF ends the check
with exit 2:

::

   ERROR  can't read the inputs: [Errno 2] No such file or directory: '/nonexistent.def'

A broken chain and a pin on the wrong edge were not put in by hand. The chain
trace was seen to fail on a real placement whose repair buffers and hold
cells it did not yet follow (0 of 8,423 flip-flops traced), before it was
taught to trace through buffers, inverters and hold cells.
