==============================================================
Release node: sign-off's DRC windows tried again (sign-off 1.6d)
==============================================================

Run 17 tries the one 'tool:' row of the release (``tb/pending``, ``own:mud_node_drc_windows``) again, on
a machine whose build folder had been lost. The repository is at bd4c93e. The release node was rebuilt
from committed files (RTL of c137918, the release's layout scripts), and then judged by sign-off's DRC
group alone and by the project's own deck check. Sign-off is version 1.6d, the same version as in runs 12
to 16, and its DRC page still says that a die of over 36 windows of 10 um is checked on 36 of them or a
fifth.

The run
=======

.. code-block:: text

    make build/mud_node/final.gds PYTHON=$PWD/build/venv/bin/python CPUS=0-7 THREADS=8    15:57 to 16:04
        final: slow setup WNS 12.3 TNS 0.0, hold WNS 21.6 TNS 0.0
        final: fast setup WNS 126.4 TNS 0.0, hold WNS 10.8 TNS 0.0
    taskset -c 7-14 signoff run signoff/mud_node.toml --only drc -j 6 --out build/signoff/mud_node.drc17
        PASS  drc          3 of 3 items passed, 908 s
                note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
                note: the deck ran on 125 of the die's 621 windows; --seed draws others
                note: 79967 markers lie in 14 rules that stock blocks break too, and are not judged
        SIGNOFF PARTIAL mud_node (not signed off): 1 passed; ...
    python scripts/drc_windows.py build/mud_node/final.def build/signoff/mud_node.drc17
        build/signoff/mud_node.drc17: 125 window files, 125 windows, 22 of them targets, 22 new
        targets: 188 windows, drawn 22, undrawn 166
    make check-drc-deck NODE_SIGNOFF_DIR=build/signoff/mud_node.drc17 CPUS=0-7 DRC_DECK_JOBS=8   10 min 20 s
        drc deck: 258 rules on 188 target windows in 83 strips; stock set of 14 rules from build/signoff/mud_node.drc17
        drc deck: 139 rules judged, 0 with markers in the windows

(Excerpts of the logs.) The rebuilt node's final slack in the flow is run 10's to the tenth of a
picosecond (setup +12.3 ps, hold +10.8 ps; ``runs/index.rst``). The layout was not compared byte for
byte with run 12's, since that build was lost with the machine. The layout judged is the release node's
(picture from run 12's layout):

.. image:: ../doc/images/mud_node_final.png
   :width: 400

What it decides
===============

The tool's behaviour is unchanged: its DRC group drew 125 of the node's 621 windows, and 22 of the 188
windows along the SRAM pin edges, the north-row channels and the pin bands, with no marker of a judged
rule. The 'tool:' row therefore stays in ``tb/pending``, and ``make check-drc-deck`` still stands in: on
the rebuilt node it found no marker of a judged rule in all 188 target windows. Whether this default
draw took the same windows as the earlier default draw was not checked, since that draw's folder was lost
with the machine.
