#!/usr/bin/env python3
"""Static drop of the M6/M7 mesh between feed points, for the feed pitch in flow/README.rst."""

import numpy as np

STRAP_PITCH = 10.0             # um between straps of one net, on M6 and on M7
M7_OHM_PER_UM = 0.40 / 0.544   # 0.4 ohm/sq, 0.544 um wide
M6_OHM_PER_UM = 0.38 / 0.288   # 0.38 ohm/sq, 0.288 um wide
RAIL_OHM_PER_UM = 1 / (1 / 70.4 + 1 / 46.2)   # M1 and M2 rails in parallel
AVERAGE_CURRENT = 0.100 / 0.7 / (264 * 165)    # A/um2: 100 mW over the planned core at 0.7 V


def mesh_drop(feed_pitch, density):
    """Worst drop of a periodic strap lattice fed at one node in each feed_pitch square."""
    count = int(round(feed_pitch / STRAP_PITCH))
    nodes = count * count
    conductance = np.zeros((nodes, nodes))
    index = lambda i, j: (i % count) * count + (j % count)
    for i in range(count):
        for j in range(count):
            for other, ohm in ((index(i + 1, j), M6_OHM_PER_UM), (index(i, j + 1), M7_OHM_PER_UM)):
                g = 1 / (ohm * STRAP_PITCH)
                a = index(i, j)
                conductance[a, a] += g
                conductance[other, other] += g
                conductance[a, other] -= g
                conductance[other, a] -= g
    load = np.full(nodes, density * STRAP_PITCH ** 2)
    free = np.arange(1, nodes)
    return np.linalg.solve(conductance[np.ix_(free, free)], load[free]).max()


def rail_drop(density):
    # a rail fed from both ends by straps STRAP_PITCH apart, loaded over half a row on each side
    return RAIL_OHM_PER_UM * density * 0.54 * STRAP_PITCH ** 2 / 8


for pitch in (20, 30, 40):
    for label, density in (("average", AVERAGE_CURRENT), ("twice average", 2 * AVERAGE_CURRENT)):
        total = mesh_drop(pitch, density) + rail_drop(density)
        print(f"feed pitch {pitch} um, {label} current: {1e3 * total:.1f} mV")
