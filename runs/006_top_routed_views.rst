.. ===========================================================================
.. 006_top_routed_views.rst
.. Top placement on the routed tile's views
.. ===========================================================================

==========================================
Run 006: top placement on routed tile views
==========================================

Once the tile was routed (run 007), the top was placed again on views that
count through the tile's clock tree. Setup at the top then read -429 ps
(commit 0cb0422). The worst path ran from the reset register in the west
strip to the output port registers in the east strip, about 445 um, through
two buffers that each drove an unbuffered long wire:

::

   rebuffer595/Y   (BUFx6f_ASAP7_75t_L)   58.2 fF   253.6 ps
   rebuffer10449/Y (BUFx6f_ASAP7_75t_L)   12.9 fF   349.9 ps
   u_out_format.out_data[15]/D                         slack -429.0

Repair had not split those wires, since their slew stayed within limits. A
trial with a maximum wire length of 120 um in design repair buffered them,
and the reset path met. The worst paths were then the ``func`` budget of
``scan_out`` from the south-row tiles, at -107.5 ps, which the top's clock
tree moves because the port budget counts from the mean arrival there. The
two fixes go into the top's clock tree and routing stages.
