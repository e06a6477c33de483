Testbench integration
=====================

The first run of all twelve testbench runs on the integrated RTL (after the
units had passed their own unit tests) found three faults. Each was fixed at
its cause and the run repeated.

===================== =================================================== ===========================================
run                   what failed                                         cause and fix
===================== =================================================== ===========================================
all                   every header's list number was 1 where 0 was        The specification left the first number
                      expected                                            open. It now says 1, and the model follows.
backpressure          the redo list never arrived; every later row was    The encoders were clock-gated while the rate
                      abandoned at its first word                         region drained the queues after
                                                                          ``tl_ready`` rose, so every returned
                                                                          credit pulse was lost. The encoder gates
                                                                          now also open while the rate region is
                                                                          busy.
reset_tl              ``tl_valid`` high at the first ``clk_tl`` edge      The output register cleared synchronously.
                      inside the transport reset                          ``tl_valid`` is now withdrawn as soon as
                                                                          the reset synchronizer asserts.
===================== =================================================== ===========================================

The sign-off command's own build of the testbench then failed to compile:
it splits the generated C++ into groups, and a ``fork`` with ``join`` lost
its join state. The simultaneous resets now start from an event.

After these fixes, ``signoff run --only lock,design,bench`` passed all 18
items (commit e1f3407), with ``bench_pixel_rate_mpps`` = 1,900.2 and
``bench_max_wake_cycles`` = 4. The runs took 85 s together, over the 40 s
that gate-level simulation and mutants need.
