# ------------------------------------------------------------------------
# spare_set.py    Cells of one spare cluster
# ------------------------------------------------------------------------

# family, count and short name of each spare, all RVT
CLUSTER = [
    ("INVx2", 2, "inv"), ("BUFx2", 2, "buf"), ("HB4xp67", 1, "delay"), ("NAND2x1", 2, "nand2"),
    ("NOR2x1", 2, "nor2"), ("AOI21x1", 1, "aoi21"), ("OAI21x1", 1, "oai21"), ("XOR2x1", 1, "xor2"),
    ("SDFHx1", 1, "flop"), ("TIEHIx1", 1, "tiehi"), ("TIELOx1", 1, "tielo"),
]
SUFFIX = "_ASAP7_75t_R"


def cluster_cells():
    """(instance suffix, master) of every cell of one cluster"""
    cells = []
    for family, count, short in CLUSTER:
        for number in range(1, count + 1):
            suffix = short if count == 1 else f"{short}_{number}"
            cells.append((suffix, family + SUFFIX))
    return cells
