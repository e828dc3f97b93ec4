run-03: first routed block, first whole sign-off
================================================

The four-branch block went through the clock tree, routing on M1 to M7, fill
and GDS, and the whole sign-off ran on it in both modes at SS, TT and FF.

Verdict: SIGNOFF FAIL, 24 checks passed. The failures::

    FAIL  structure    unread_input: 10 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_pwdata[24] ...
    FAIL  crossings    unlisted/func: 43 crossings with no [[crossing]] entry ...
    FAIL  drc          rule/V0.M1.AUX.3: 2 ... at (171.26, 34.16), (199.92, 19.84); stock blocks have none
    FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    ERROR record       runs/signoff.csv has no row for raffia_dpd

Causes and fixes:

- The unread inputs are the APB address bits 1:0 and write data bits 31:24,
  which the register map does not use. They are listed with that reason.
- The crossings were unlisted, and one was real: chain 15 ends on a pclk flop
  but its scan output was timed on clk_dpd. The scan ports are now timed on
  the clock of their chain, and the handshake, the held committed word and the
  reset pins are listed with their schemes.
- Both DRC markers lie under M1 stubs that the router drew over a cell's V0.
  Signals now route from M2 up (run-04).
- The scan ports had no port row in the functional mode; the configuration
  gives them the sample ports' budgets.

Setup was +43.7 ps at SS and hold +5.2 ps at FF.
