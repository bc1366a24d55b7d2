Proof of the core's command-error answer
========================================

The command engine in ``acct_core_ctl.sv`` answers a command itself, with
error, when the command starts while the core is not ready:

::

    end else if (command_start && !command_busy) begin
      command_busy <= core_ready;
      command_done <= ~core_ready;
      command_error <= ~core_ready;

A mutant that holds this answer at zero survives every testbench run. The
control side sends a command only when its registered view says that the core
is out of reset and past its init sweep, so the answer looked unreachable, but
that rested on reasoning. We proved it.

What was proved
---------------

From reset, with every port free, the core never starts a command while it is
not ready:

::

    always @* if (core_reset_taken) assert (!(command_start && !command_busy && !core_ready));

The signals are those of ``u_design.u_core_ctl``, connected into the harness
``formal/command_error_check.sv`` after flattening. ``core_reset_taken`` is set
once the core's registered reset has acted, because every register starts in
any state.

The proof runs on the RTL of the whole top with its four partitions (commit
``0d09d0d``, whose RTL is that of release 1.0). The SRAMs and register files
are black boxes, so their outputs are free, which can only add behaviour. The
mode is functional (``scan_en`` and ``scan_mode`` at zero).

Assumptions
-----------

============================================== ==========================================
assumption                                     reason
============================================== ==========================================
``clk`` rises every two formal steps and       ``ctl_clk`` is ``clk`` divided by two, with
``ctl_clk`` with every other ``clk`` edge      its rising edges on rising edges of ``clk``
                                               (the specification, Clocks)
``rst_n`` is low for the first 16 ``clk``      the minimum reset lengths of the
cycles and, once low, stays low at least       specification (Resets, Minimum lengths),
16; ``ctl_rst_n`` the same with 8              which the chip must meet
``ctl_clk`` cycles
every register starts in any state             a power-up state is not known
every other input, the AXI inputs included,    no protocol assumption is needed
is free in every step
============================================== ==========================================

Engine and result
-----------------

``make formal-command-error`` runs SymbiYosys in prove mode with multiclock
on. The engine is ABC: a gate-level abstraction that keeps the latches that
the property needs over 800 frames and frees the rest, then PDR on what is
left. A proof of the abstraction holds for the design, since the abstraction
only adds behaviour. Traces would be replayed with Z3. The run took 30 s.

::

    summary: engine_0 (abc pdr) returned PASS
    summary: engine_0 did not produce any traces
    DONE (PASS, rc=0)

The same check without the minimum length of ``rst_n`` (task
``free_core_reset``) fails, and the make target requires that it does:

::

    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion ... at command_error_check.sv:149.7-149.64 step 5
    DONE (FAIL, rc=2)

So the check can fail, and the core's minimum reset length is what keeps the
answer unreachable. The answer stays in the RTL as a guard against a reset
that is too short, and its mutant is listed as a survivor that no test can
catch.

What was not covered
--------------------

The proof covers functional mode only. With ``scan_mode`` high the reset
synchronizers are bypassed, which the proof does not model. It does not cover
resets shorter than the specification's minimum, for which the failing task
shows that the answer can be given.
