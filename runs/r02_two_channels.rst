.. ====================================================================
.. r02_two_channels.rst
.. Synthesis at two channels
.. ====================================================================

=================================
r02: synthesis at two channels
=================================

The RTL of commit ce8f724 was synthesized at ``CHANNELS`` = 2 with the
synthesis script of commit aaccb50, changed only to set the parameter.
It elaborates and synthesizes: 55,071 cells, 16,181 of them registers,
9,522 um2 of cell area. The flow's macro row expects seven hypotheses, so
this netlist was not placed.

==============  ===========  ===========
Figure          4 channels   2 channels
==============  ===========  ===========
Cells           119,069      55,071
Registers       43,109       16,181
Cell area       22,529 um2   9,522 um2
==============  ===========  ===========

Against the planned 82,000 placed cells, two channels (about 60,000
placed, by the growth seen in r01) come nearer than four (127,290
placed). The sizing parameter stays at 4 until that choice is settled,
and the locked goals remain those of four channels.
