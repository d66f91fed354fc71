import numpy as np

SLOTS = 511
PROBES = 8


# voxels lost to the probe cap, one point a voxel in the order given
def drops(homes):
    taken = np.zeros(SLOTS, bool)
    lost = 0
    for home in homes:
        for probe in range(PROBES):
            slot = (home + probe) % SLOTS
            if not taken[slot]:
                taken[slot] = True
                break
        else:
            lost += 1
    return lost
