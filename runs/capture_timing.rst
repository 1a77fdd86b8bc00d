Capture mode timed flat (tile route 2, top route 5)
===================================================

Capture (test_mode = 1, scan_en = 0) is no sign-off mode, and until now no
check timed it. In capture every flop runs on test_clk through the root clock
multiplexers, so each functional crossing between core_clk and fabric_clk
becomes an ordinary path on one clock, with its two ends on different trees.
In func these paths carry a bound and no hold check, so hold buffering never
looked at them. A launch on the early tree and a capture on the late one could
miss hold by the difference of the trees, about 320 ps at SS in func.

The flat timing check of the unit now runs a capture session at SS and FF
beside func and shift, with the constraints of the capture mode: clocks, port
budgets and test constraints as in func, every flop on test_clk, and no
crossing exceptions. A hold miss at a flop that captures a crossing (the
endpoints of the crossings' hold exceptions in func, 53 pins) would be listed
as a flop for pattern generation to mask. Any other miss fails the check.

Result
------

Both sessions pass with nothing to mask::

    corner mode   check         WNS          TNS violating unconstrained
    slow   capture setup       913.6          0.0         0            44
    slow   capture hold         28.8          0.0         0            44
    fast   capture hold          7.4          0.0         0            44
    Masked in capture: 0 misses at endpoints of functional crossings (53 such pins)

The test_clk tree was balanced for shift, and in test mode it reaches the
fabric_clk multiplexer about 310 ps later than the core_clk one (469.6 ps
against 158.7 ps at SS). The registers of both domains therefore see test_clk
within a few tens of picoseconds of each other. The worst crossing paths are:

=====================================================  ===========  ===========
Crossing endpoint (hold, ps)                           SS           FF
=====================================================  ===========  ===========
u_regs.u_sync_core_ready.first_stage                   +71.5        +32.3
u_tap.g_sync_fail[7].u_sync_fail.first_stage           +74.1        +30.2
u_regs.u_sync_config_ack.first_stage                   +76.5        +35.5
=====================================================  ===========  ===========

The worst hold in capture is the same scan input as in shift,
u_regs.u_core.g_counter[4].segment[10] SI at +7.4 ps at FF. The 44
unconstrained endpoints are those of func: 38 unread AHB inputs, and the scan
inputs of the six flops at the chains' heads, which scan_in reaches with a
bound and no clock outside shift.

The check was seen to fail on two bad inputs. With 90 ps of hold uncertainty
added, the slow session failed at 17,822 endpoints and listed 4 crossing flops
as masked. With a crossings file whose only endpoint matches no pin, it
stopped with "crossing endpoint u_regs.no_such_flop*/D matches no pin".

Not covered: capture with the SRAMs' MBIST clocking, and transition-delay
(launch-on-capture at speed) patterns, which would need core_clk in test mode.
