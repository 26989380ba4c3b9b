=====================================
Hillock-CSC design review
=====================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding below was shown with a failing
case. DR-01 to DR-14 come from the first review and DR-15 to DR-20  After a core reset alone the core's      high     The core's copies are reloaded from the    +test=core_reset (SHARE and      open
       copies of CTRL and SHARE return to reset          registers after the release, before any    CTRL changed before the reset)
       values while the registers still show             lookup port opens.
       the values software wrote.
====== ======================================== ======== ========================================== ================================ ======

2 Status
========

At this revision no testbench run, model, flat timing run or sign-off check
named above has run on the design, so every row is open. A row is closed with
the run that passed, in the run records.
