.. ============================================================================
.. 23_size.rst
.. Synthesis trials against the required instance count
.. ============================================================================

===================================================
Run 23: synthesis trials against the instance count
===================================================

1 Run
=====

The requirements give the block as about 48,000 instances and 12 SRAM
macros, and the sign-off size check allows at most 1.5 times that, 72,000
cells at synthesis. Release 1.1 (commit ``3913477``) synthesizes into 86,734
cells. Three trials, each on the RTL of commit ``d6f4b05`` (the RTL of
release 1.1) and each a synthesis alone, tried the levers that need no new
architecture. They ran on an AMD EPYC machine with 15 cores, on two threads.

- ``N_INT`` = 1, the lever that the requirements name:
  ``make synth N_INT=1`` into a separate build folder.
- Area mapping: ``flow/synth.tcl`` with its ABC call replaced by
  ``abc -script`` on the commands ``strash``, ``dch -f``, ``map -a``,
  ``topo``, ``stime -c`` and ``dnsize -c`` (no delay target), at
  ``N_INT`` = 2.
- Both, with ripple carries: the area mapping above, without the
  Kogge-Stone map of the adders, at ``N_INT`` = 1.

The trial scripts were copies outside the repository and are not kept.

2 Results
=========

The table gives the count that Yosys's ``stat`` prints for the top, which
includes the 12 (11 at ``N_INT`` = 1) macros, against the same count of the
unchanged flow.

==============================  =======  ========  =============
trial                           macros   cells     against 72,000
==============================  =======  ========  =============
release 1.1 flow, ``N_INT`` 2   12       86,746    1.20
``N_INT`` = 1                   11       81,502    1.13
area mapping                    12       82,171    1.14
both, ripple carries            11       76,145    1.06
==============================  =======  ========  =============

Every trial misses the bar. The last one also gives up one non-minimal
candidate and one table macro, and maps the adders and the compare tree that
close at 1.0 GHz only with the delay script and the prefix adders (runs 2 and
6), so it would not meet timing. No trial was placed.

3 Cause
=======

The flops dominate the count. Release 1.1 holds 14,856 of them, of which about
7,800 keep the slot metadata and the per-VC pick state of the list manager
(run 0). The design fixes that followed (commit ``b22ac09``) add 477 flops,
128 of them the per-VC retry generators and most of the rest the records of
flits in flight from which a rewind restores its VC, and bring the count to
92,651 cells in all (86,592 by the size check's count, which leaves buffers
and tie cells aside, run 24). Moving the metadata into a register-file macro would need a
thirteenth macro, against the 12 of the requirements, at ``N_INT`` = 2. The
miss stands in ``signoff/pending`` as ``irp:size`` and ``irp_a1:size``.
