Port timing at each TUNERS
==========================

The plan (Latency, Configuration, Statistics) and the interface (Where
requests meet) give cycle counts at the ports. They were first measured at
``TUNERS`` = 4 only, and the bench that measured them counted the two
latencies in two ways. It placed a channel sample one edge before its input
edge and took a packet at the edge that launches its first word, so the
two errors cancelled for a data packet (58 cycles) and left a statistics
packet one cycle short (65 for 66). The plan's statistics latency was
wrong by that cycle, and the windows of the epoch load and channel enable
writes held at ``TUNERS`` = 4 only.

``tests/port_timing/run_port_timing.py`` now measures them at every allowed
``TUNERS``, on the patched RTL under ``build/src`` (``make port-timing``).
Its bench places every input at the edge at which it is on the IF pins and
every packet at the edge at which its first word is on the stream pins, as
the plan defines them. It is a measurement, not a test, and neither CI nor
``make signoff`` runs it. Run T1 is ``make THREADS=8 port-timing`` on the
RTL of release 1.2:

.. code-block:: text

   TUNERS  data  stats  flight  cut  arm(0|1)        cancel(1|0)     load(0|1)         enable(0|1)       overrun(1|0)
        3    57     65      54   54    6.879|  7.026    6.812|  6.937  -45.306|-45.049  -40.541|-40.032   -49| -48
        4    58     66      55   55    6.879|  7.026    6.812|  6.937  -46.189|-45.825  -41.148|-40.920   -49| -48
        5    59     67      56   56    6.879|  7.026    6.812|  6.937  -47.316|-46.939  -42.222|-41.826   -49| -48

Latencies are from the input edge to the first word on the stream with the
stream idle, flight from the marker's input edge to the fall of the change
in flight on ``reg_status`` (cut: from the marker that cuts the frame). The
window columns are the reference's input edge less the ``lnk_clk`` edge
that accepts the packet's last word, in ``smp_clk`` cycles, on each side of
the one outcome change that a sweep of 154 runs found (1.3 ns steps, a
random link phase in each run). The overrun column is the marker's input
edge less the snapshot's release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Documents before
     - ``TUNERS`` = 3
     - 4
     - 5
   * - statistics packet latency (cycles)
     - 65
     - 65
     - 66
     - 67
   * - data packet latency (cycles)
     - 58
     - 57
     - 58
     - 59
   * - change in flight (cycles)
     - 55, at 4 only
     - 54
     - 55
     - 56
   * - epoch load window (cycles)
     - 46 and 48, no ``TUNERS`` given
     - 45 and 47
     - 46 and 48
     - 47 and 49
   * - channel enable window (cycles)
     - 41 and 43, no ``TUNERS`` given
     - 40 and 42
     - 41 and 43
     - 42 and 44
   * - ARM, cancel and overrun
     - as the documents
     - same
     - same
     - same

The plan and the interface now give the figures at ``TUNERS`` = 4 and say
how they move with ``TUNERS``. In every sweep the outcome changed between
the two edges that the interface gives for that ``TUNERS``. A sweep does
not show the edges themselves, which allow for the extra cycle of the
FIFO's pointer synchroniser. Not measured: the windows with the link FIFO
holding other words.
