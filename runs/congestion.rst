Routing congestion
==================

The routed layout of run ``signoff-5`` (commit bdc10f3, the same layout as every run since dd4727c) was taken back to its placement by removing the signal wires, and global routing was run again on it with the flow's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). ``make congestion-picture`` makes the record below and the picture ``congestion.png`` from the router's heat map, in tiles of 7.2 um.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          229012         99602           43.49%             0 /  0 /  0
    Metal3          398159        167872           42.16%             0 /  0 /  0
    Metal4          560564         49332            8.80%             0 /  0 /  0
    Metal5          631097         98510           15.61%             0 /  0 /  0
    Total          1818832        415316           22.83%             0 /  0 /  0

.. image:: congestion.png

The colour runs from blue (no use) through green (40%) and yellow (70%) to red (full). The ten macros read 100%, since they block Metal1 to Metal4. Tiles away from the logic read about 46% with no signal wire there, so the figure counts the tracks that the power grid and the layer adjustments take. The logic band reads mostly 55 to 80%, and its hottest tiles lie in a cluster about 3,300 um from the west edge and just west of the response table. No tile overflows, so the floorplan leaves routing room on every layer, and Metal4 and Metal5 carry little. This agrees with the flow's own global route before detailed routing, which also had no overflow.
