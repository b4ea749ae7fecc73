.. ====================================================================
.. s02_signoff.rst
.. Recording sign-off run of the routed block
.. ====================================================================

================================
s02: whole sign-off, recording
================================

1. What ran
===========

``signoff run signoff/golay_sync.toml -j 6 --record`` (sign-off 1.6d)
on the same routed block as s01: the report lists the same 38 input
files with the same SHA-256 sums (final DEF, GDS, synthesized netlist,
both mode constraints, ``design.json``, the lag memory model and the
RTL of commit 367c17b). It took 69 minutes at six cores.

2. Verdict
==========

::

    SIGNOFF PASS golay_sync: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run: it wrote the 17 main
figures to ``runs/signoff.csv``, which is committed as the command
wrote it. Every figure and every item equals that of s01
(``s01_signoff.rst``), so the excerpts there stand for this run too.

Main figures, as recorded::

    setup_slack_ns      0.014278    hold_slack_ns       0.00795
    period_ns           0.71        power_mw            156.757
    synth_cells         119061      cell_area_um2       24749.9
    core_area_um2       39136.3     die_area_um2        40911.8
    wire_length_um      540752      timed_endpoints     173736
    exceptions          14          excepted_endpoints  508
    bench_out_gsps      7.0423      bench_detect_latency_cycles 22
    bench_power_from_ns 15344.2     bench_power_to_ns   17168.9

3. Not applicable, and why
==========================

* ``frozen``: no start database is frozen; this is the first layout.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no view is rebuilt by another tool.
* ``levels``: the block is flat, with no hardened partition, so its
  timing is flat timing.
* ``faults``: the configuration lists no project-specific fault.
