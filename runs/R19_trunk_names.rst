.. ----------------------------------------------------------------------------
.. R19_trunk_names.rst : trunk buffers and nets named apart
.. ----------------------------------------------------------------------------

======================================
R19 Trunk buffers and nets named apart
======================================

1 Cause
=======

The trunk buffers and their output nets carried the same names
(``core_clk_trunk_0``). A SPEF node of such a net reads as a pin of the
instance, so the parasitics of the trunk nets were dropped with warnings,
and the netlist that sign-off flattens for power could not be read:

.. code-block:: text

   ERROR: Cannot add cell `\\core_clk_trunk_0' because a signal with the same name was already created

2 Changes
=========

The buffers are named ``core_clk_trunk_buffer_N``. Each corner reads the
SPEF on its own. Nothing else changed, and every stage figure equals
R17's.

3 Result
========

R19 is the layout on the committed settings. Its stage figures are R17's.
The clock figures (``make clock-figures`` on the SPEF of sign-off's
extraction) stand in the specification, section 5.2.
