Routing congestion
==================

The routed layout of run ``signoff-8`` (commit 2d89dc6) was taken back to its placement by removing the signal wires, and global routing was run again on it with the flow's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and the clock trunk's layers and rule. ``make congestion-picture`` makes the record below and the picture ``congestion.png`` from the router's heat map, in tiles of 7.2 um.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          229012         91575           39.99%             0 /  0 /  0
    Metal3          398159        162255           40.75%             0 /  0 /  0
    Metal4          560564         61929           11.05%             0 /  0 /  0
    Metal5          631097        109840           17.40%             0 /  0 /  0
    Total          1818832        425599           23.40%             0 /  0 /  0

The layout of ``signoff-6`` gave 43.49%, 42.16%, 8.80% and 15.61%. The clock trunk, about 58 mm of wire, moved onto Metal4 and Metal5.

.. image:: congestion.png

The colour runs from blue (no use) through green (40%) and yellow (70%) to red (full). The ten macros read 100%, since they block Metal1 to Metal4. Tiles away from the logic read about 46% with no signal wire there, so the figure counts the tracks that the power grid and the layer adjustments take. The logic band reads mostly 55 to 80%, and its hottest tiles lie in a cluster about 3,300 um from the west edge. No tile overflows, so the floorplan leaves routing room on every layer, and Metal4 and Metal5 carry little. This agrees with the flow's own global route before detailed routing, which also had no overflow.
