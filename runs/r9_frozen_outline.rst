R9: the frozen outline, and a port buffer lost in repair
========================================================

R9 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``007739c``. It is the
first build with the outline held at the frozen 183.384 x 214.920 um (``FROZEN_DIE_AREA``) and with the sized macro
branches. Both branches ended within 1.2 ps of their 60 ps target after the tree, and all ten macros were 57.2 to
62.7 ps ahead of the registers.

The run was stopped after 465 s, once the following had been reported:

::

   PASS  rtl          7 of 7 items passed, 385 s
   FAIL  electrical   12 of 13 items passed, 463 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dma_valid
   PASS  slack        36 of 36 items passed, 465 s

The repair after the tree had rebuilt the cone behind ``dma_valid``, whose path to the ingress clock gate was the
worst endpoint at the start of that repair, and the input buffer was folded into a NAND2 (``remap6709``) that read
the port directly. R8's repair had not done so, which is why the fault is new.

The port buffers are now dont_touch for that repair. A trial from R9's placement showed that this alone is not
enough, since the rebuilt cone still read ``dma_valid`` directly, and also ``scan_en`` reached one scan flop without
a buffer. The stage therefore gives such a port a buffer again, ahead of the loads that are not buffers, and stops if
any port is still unbuffered. In the trial both ports got their buffer back, the flow's setup slack at the end was
+23.1 ps, global-route overflow 81 tracks, and ``make clock-targets`` passed. Nothing after the electrical class was
judged in R9.
