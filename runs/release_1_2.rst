===========
Release 1.2
===========

Release 1.2 hands over the layouts of run r30 (built from the content of commit
0b5696f, with its record in ``r25_r31_release_1_2``) with the views that ``make
handoff`` builds from them. Its RTL is that of release 1.1. It is rebuilt from
its commit by ``make signoff`` and ``make handoff`` in a clean clone with the
locked limits beside it. Releases 1.1 and 1.0 stay buildable from commits
6684497 and bfb9294.

1 Verdicts
==========

Whole runs of the sign-off command on the layouts of r30, in ``build/``, ended as
listed below. The runs with ``--record`` wrote ``runs/signoff.csv``.

==========  ================  ==========================================
Level       ``--record``      Not applicable
==========  ================  ==========================================
dlp_part    SIGNOFF PASS      frozen, rebuilt, levels, faults, record
dlp_top     SIGNOFF OPEN      frozen, rebuilt, faults, record
==========  ================  ==========================================

The top's open item is its mutant figure, 25 of 30 against 26 (Rolleston-DLP
Verification Plan, section 7.3).

2 Figures
=========

The main figures of the sign-off runs are listed below.

=================================  ==============  ==============
Figure                             dlp_part        dlp_top
=================================  ==============  ==============
Setup slack, slow corner           +0.162 ns       +0.338 ns
Hold slack                         +0.062 ns       +0.019 ns
Power, workload run                14.70 mW        112.77 mW
Static IR drop                     0.084%          0.125%
Die area                           0.814 mm2       5.877 mm2
Synthesized cells                  10,372          35,132
DRC and LVS                        clean           clean
=================================  ==============  ==============
