Partition: pins at the cluster's centre
=======================================

The partition was rebuilt three times from its floorplan this round, each
time for a change of its pins or budgets, with the RTL change of the send
port before the last one.

================================== ================= ================= =================
figure                             quad_signoff_pass quad_centre_pins  quad_send_port
================================== ================= ================= =================
network pins                       west edge         NE corner         NE corner
``ring_out``                       own east          own east          own north
send                               ``move_data``     ``move_data``     ``send_data``
setup WNS at ss (flow, extracted)  +0.158 ns         +0.394 ns         +0.058 ns
hold WNS at ff                     +0.117 ns         +0.045 ns         +0.061 ns
clock skew at ss                   0.302 ns          0.302 ns          0.250 ns
================================== ================= ================= =================

The last build, on the frozen outline (quad_signoff_3), gave +0.069 ns setup
and +0.080 ns hold in sign-off, with SIGNOFF PASS.

The first rebuild (quad_centre_pins) kept every output at the old 9.0 ns
entries of the sign-off configuration, whose ``sdc`` check then failed on
the new 7.4 ns budgets of ``broadcast_data`` and ``move_data``, and on inputs
that had a transition but no driving cell::

    fail input_delay/func: broadcast_data[0], ... [0, 7.4] ns ... (min at most 0, max at least 9)
    fail driver/func: broadcast_data[0], ... no set_driving_cell for both edges, min and max

The entries now follow the plan's table, and every input keeps a driving
cell. OpenSTA takes no external load on an input port into the driving
cell's delay, so the top's slower input edges stay a matter for flat timing.

In quad_send_port the worst path is the send's select, from
``low_slice_m[0]`` through the move-data select to ``send_data[7]`` on the west
edge, with 8.0 ns outside and a 220 fF load (+0.058 ns). The select also
drives ``move_data`` at the north-east corner, so it sits between the two.
