# fails: slvt_share_pct on part
# two logic cells in five swapped to their SLVT twins, as a timing repair by Vt swap might leave them
import os

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
slvt = odb.read_lef(block.getDataBase(), platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
logic = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith(("_R", "_L"))
         and any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())]
for inst in logic[::5] + logic[1::5]:
    twin = slvt.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
    if twin is not None:
        inst.swapMaster(twin)
