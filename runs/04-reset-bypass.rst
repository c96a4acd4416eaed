Reset synchronizer bypass and the crossing check
================================================

The crossing check of the sign-off command, run on a netlist of the flow at commit 211c35f, passed
every handshake synchronizer and both qualified crossings, but failed both resets:
``reset/rst_n`` reached 880 points past its synchronizer and ``reset/presetn`` 43.

Synthesis had folded the synchronizer's test_mode bypass (``reset = test_mode ? ~reset_n :
stage2``) into an OA222 gate. Its consensus term kept the reset pin sensitized with test_mode low,
so structurally the raw reset reached the clock-gate enables and data flops in functional mode.

The bypass is now an instantiated AO22 kit cell, which synthesis keeps as written. On a trial build
all 13 crossing items passed. The same change took the two data synchronizers' flops out of the
scan swap, so that each first stage feeds only its second stage.
