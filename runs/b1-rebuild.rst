B1: releases 1.0 and 1.1 rebuilt from the grade's commit
========================================================

The speed grade changed the stage scripts so that one flow serves both
clocks, with release 1.0's settings as the defaults. B1 checks that those
changes leave releases 1.0 and 1.1 as they were. On a fresh clone of commit
b666b21 with an empty build folder we ran ``make layout THREADS=8`` and then
``make eco1-layout BUILD=build/flow THREADS=8``, and compared the final DEFs
with those of the releases.

======================== ============================ ======================
layout                   final DEF SHA-256 in B1      release
======================== ============================ ======================
R8 (release 1.0)         ``e2f6b38cfc43``             ``e2f6b38cfc43`` (S10)
E1 (release 1.1)         ``7f6090a25ad4``             ``7f6090a25ad4`` (S12)
======================== ============================ ======================

Both came out byte for byte. R8's stage lines are those of S10, for
example::

  route: repaired, extracted: cells 44594, buffers 5098, utilization 58.6%, setup WNS 28.0 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF

B1 built the layouts only. Their sign-off, own checks and views were not
run again, and the clone had no lock folder beside it. The whole release
run, which signs off all three layouts from one fresh checkout, is still to
be made.
