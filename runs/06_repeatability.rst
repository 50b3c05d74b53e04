.. ----------------------------------------------------------------------
.. 06_repeatability.rst    Two rebuilds of the frozen database
.. ----------------------------------------------------------------------

===========================================
Run 08: repeatability of the frozen build
===========================================

The kit-update ECO counts its changes against the routed frozen database,
so that database must come out the same from every clean build. Two clean
clones of commit f4e0231, whose RTL, constraints and layout scripts equal
those of run 07 (commit e511d06), were built one after the other with
``make finish build/psd_top/6_final.def`` in empty build folders. Every
layout stage runs at 8 threads (``set_thread_count 8`` in the setup script).
Each build took 2 min 31 s from synthesis to the final database.

The two results were compared byte for byte, and every file was equal.

.. code-block:: text

   1_synth.v     identical
   3_place.def   identical
   6_route.odb   identical
   6_final.odb   identical   sha256 5cf012ef731b2fc8...
   6_final.def   identical   sha256 e328c4cdb6cff8fe...
   6_final.v     identical
   6_final.spef  identical

Equal DEF files mean equal instances, masters, places and orientations,
and equal wires and vias on every net. The final DEF holds 124,731
components (43,417 standard cells, 5,129 taps, 10 macros and the fill), 1,774
pins and 46,426 nets. The final DEF of an older build folder of the same
sources was equal to both as well.

No cause of difference was found, so none was removed. Nothing was
compared at another thread count, where the placer and router are not
expected to give the same result.
