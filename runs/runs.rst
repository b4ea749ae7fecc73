.. ====================================================================
.. runs.rst
.. Table of layout runs
.. ====================================================================

=====
Runs
=====

Every run that decided something is listed below, with its record. WNS
and TNS are func mode at SS with 5% OCV and 21 ps setup uncertainty;
hold is at FF. Overflow is global routing's, and DRC is the detailed
router's violation count.

====  ===========  =========  ==========  ==========  =========  ========  =====  ==========  =========
Run   Commit       Stage      WNS (ps)    TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)  Cells
====  ===========  =========  ==========  ==========  =========  ========  =====  ==========  =========
r01   ce8f724      placement  -90.7       -4,257      not run    n/a       n/a    22,529 [1]  127,290
r02   ce8f724      synthesis  n/a         n/a         n/a        n/a       n/a    9,522 [1]   55,071 [2]
r03   e127339      placement  +13.5       0           -8.4       n/a       n/a    26,394      126,509
r04   53e1923      cts        +11.6       0           +7.6       n/a       n/a    n/a         129,055
r05   65dceeb      cts        +11.5       0           +5.4       n/a       n/a    n/a         130,519
r06   baa80ef      routed     +9.5        0           +7.9       0         0      27,137      137,697 [3]
e01   de1087f      ECO 1      +7.5        0           +6.8       0         0      27,282      139,008 [3]
e02   5dd73d7      ECO 2      +7.4        0           +6.1       0         0      27,421      140,287 [3]
e03   bc54cd8      ECO 2      +7.5        0           +5.3       0         0      27,422      140,298 [3]
e04   1572564      ECO 3      +7.3        0           +5.3       n/a       0 [8]  27,422      140,298 [3]
e05   cdd9f51      ECO 3      +7.3        0           +5.3       n/a       0 [8]  27,422      140,298 [3]
r07   afc37f1      routed     +10.0       0           +9.3       0         0      27,257      138,739 [3]
r08   861226a      routed     +8.1        0           +9.3       0         0      27,276      138,822 [3]
r09   8339f56      routed     +3.9        0           +8.0       0         0      27,539      140,043 [3]
====  ===========  =========  ==========  ==========  =========  ========  =====  ==========  =========

[1] Cell area of the synthesized netlist. [2] Synthesized cells at
``CHANNELS`` = 2. [3] Instances with taps and macros, without fillers;
r06 figures are on extracted wires. [8] Violations of the scratch
route on the routed nets; ECO 3 has no global routing of its own.

Whole sign-off runs of the routed block (sign-off command 1.6d), with
setup slack at SS and hold slack at FF over both modes:

====  ===========  ===============  ==========  =========  ===================
Run   Commit       Layout           Setup (ps)  Hold (ps)  Verdict
====  ===========  ===============  ==========  =========  ===================
s01   b31fbc9      r06              +14.3       +7.95      FAIL (record only)
s02   dced5f3      r06              +14.3       +7.95      PASS, recording
s03   e001a94      r06              +14.3       +7.95      PASS
s04   04bd491      r06, rebuilt     +14.3       +7.95      PASS, clean clone
s05   04bd491      r06, rebuilt     +14.3       +7.95      PASS, release clone
s06   04bd491      r06, as s05      +14.3       +7.95      PASS, ``--release``
s07   24e8252      e01, round 3     +14.3       -4.5       FAIL [4]
s08   de1087f      e01              +14.3       +5.5       PASS, partial [5]
s09   2e0c1bd      r06 and e01,     +14.3 /     +7.95 /    PASS both, release
                   rebuilt          +14.3       +5.5       1.1 [6]
s10   5dd73d7      e02              +13.3       +4.6       PASS, recording
s11   6eeb0b0      e03              +14.3       +4.4       PASS, recording
s12   6eeb0b0      r06, e01 and     +14.3 /     +7.95 /    PASS all three,
                   e03, rebuilt     +14.3 /     +5.5 /     release 1.2 [7]
                                    +14.3       +4.4
s13   5593d3a      e05              +14.3       +4.4       PASS, recording [9]
s14   40ef8df and  r06, e01, e03    +14.3 /     +7.95 /    PASS all four,
      098d278      and e05,         +14.3 /     +5.5 /     release 1.3 [10]
                   rebuilt          +14.3 /     +4.4 /
                                    +14.3       +4.4
s15   97523bb      r07              +16.1       +7.25      PASS, recording
s16   651ed99      r07, rebuilt     +16.1       +7.25      PASS, release 2.0 [11]
s17   f1c6199      r08              +13.8       +9.02      PASS, recording
s18   db4ce9c      r08, rebuilt     +13.8       +9.02      PASS, release 2.1 [13]
s19   fd4616c      r09              +14.7       +5.67      PASS, recording
s20   2f2a3a0      r09, rebuilt     +14.7       +5.67      PASS, release 2.2 [14]
====  ===========  ===============  ==========  =========  ===================

[4] ECO configuration, with the 1.0 bench and names that the
extraction could not match. [5] ECO configuration, ``--only`` runs of
frozen, function, parasitics, slack, power and IR. [6] ``make signoff``
on a clean clone of release 1.1 beside the locked limits: release 1.0
and then ECO 1, the ECO's sign-off with the release bars. [7] ``make
signoff`` on a clean clone of release 1.2 beside the locked limits:
1.0, ECO 1 and ECO 2, the ECO 2 sign-off with the release bars. [9]
ECO 3 configuration in the working tree, not a release run. [10]
``make signoff`` on a clean clone beside the locked limits, all four
levels, the three ECOs with the release bars; in two parts, since the
ECO 3 sign-off of 40ef8df lacked its ``files.synth`` netlist (fixed in
098d278, the release commit). [11] ``make signoff`` on a clean clone
beside the locked limits with the release bars; the views check failed
on the demodulator outputs, beyond its tolerance on the safe side. [13]
As [11], on a clean clone of db4ce9c; mutants 28 of 30. [14] As [11],
on a clean clone of 2f2a3a0; the views check failed on the
demodulator outputs at SS and at FF.

Run s04 is ``make signoff`` on a clean clone with an empty build
folder. It rebuilt the layout of r06 with equal checksums, and its own
scripts all passed. Runs s05 and s06 are release 1.0: ``make signoff``
and then the sign-off with the release bars, in one clean clone beside
the locked limits. Run e01 is the trial of ECO 1 on a copy of the r06
database, and runs s07 and s08 are sign-off runs of the ECO's own
configuration. Run s09 is release 1.1.

Records: ``s01_signoff.rst``, ``s02_signoff.rst``, ``s03_signoff.rst``, ``r01_trial_netlist.rst``, ``r02_two_channels.rst``,
``r03_placement_repair.rst``, ``r04_clock_trees.rst``, ``r05_scan_chains.rst``, ``r06_routing.rst``, and the
functional records ``m01_mutants.rst``, ``m02_mutants.rst`` and
``m03_status_phases.rst``, the
views record ``v01_views.rst``, the clean-clone record
``s04_clean_signoff.rst``, the release record ``s05_release.rst``, the
ECO trial ``e01_eco1_trial.rst`` and the ECO sign-off records
``s07_eco1_trial_signoff.rst`` and ``s08_eco1_checks.rst``, and the
release 1.1 record ``s09_release.rst``, the ECO 2 trial
``e02_spares.rst`` and its whole sign-off ``s10_eco2_signoff.rst``,
and the ECO 2 trial revised for the review of the change
``e03_spares.rst`` and its whole sign-off ``s11_eco2_signoff.rst``,
and the release 1.2 record ``s12_release.rst``, the ECO 3 trials
``e04_eco3_trial.rst`` (e04 and e05) and its whole sign-off
``s13_eco3_signoff.rst``, and the release 1.3 record
``s14_release.rst``, and for release 2.0 the layout record
``r07_release2.rst``, its whole sign-off ``s15_signoff.rst`` and the
release run ``s16_release.rst``, and for release 2.1 the layout record
``r08_rotation.rst``, its whole sign-off ``s17_signoff.rst`` and the
release run ``s18_release.rst``, and for release 2.2 the layout
record ``r09_inversion_turn.rst`` and its whole sign-off
``s19_signoff.rst`` and the release run ``s20_release.rst``. Run
r07 is the new layout from ``rtl/`` of release 2.0; its figures are
the flow's own, on its extraction.
