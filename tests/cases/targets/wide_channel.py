# fails: channel_um on top
# the two southern partitions moved 6 um south, which widens the channel between u_part1 and u_part2 past 10 um
for name in ("u_part2", "u_part3"):
    inst = block.findInst(name)
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y - 6 * block.getDbUnitsPerMicron())
