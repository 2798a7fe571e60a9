"""Plant one fault in a stitched database.

(openroad -python plant.py IN_ODB OUT_ODB FAULT [CHAIN_FILE])
"""

import sys

import odb
from openroad import Design, Tech


def main():
    source, target, fault = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()

    def inst(name):
        found = block.findInst(name)
        if found is None:
            sys.exit(f"plant: no instance {name}")
        return found

    def move(iterm, net):
        iterm.disconnect()
        iterm.connect(net)

    if fault == "bypass_latch":
        # the latch after partition 1 in chain 3 is shorted out
        latch = inst("scan_lockup_3_1")
        data = latch.findITerm("D").getNet()
        for iterm in list(latch.findITerm("Q").getNet().getITerms()):
            if iterm.isInputSignal():
                move(iterm, data)
        latch.findITerm("D").disconnect()
    elif fault in ("swap_flops", "split_synchronizer"):
        # positions 2 and 3 of chain 5 change places, or the two stages of
        # the synchronizer
        rows = [line.split() for line in open(sys.argv[4]) if line[:1].isdigit()]
        if fault == "swap_flops":
            chain, first = "5", 2
        else:
            chain, first = next((r[0], int(r[1])) for r in rows if "_sync.stage1_q" in r[3])
        names = [r[3] for r in rows if r[0] == chain]
        a, b, c = (inst(n) for n in names[first - 1:first + 2])
        onward = [i for i in c.findITerm("QN").getNet().getITerms() if i.isInputSignal()]
        move(c.findITerm("SI"), a.findITerm("QN").getNet())
        move(b.findITerm("SI"), c.findITerm("QN").getNet())
        for iterm in onward:
            move(iterm, b.findITerm("QN").getNet())
    elif fault == "wrong_latch_clock":
        # the latch after partition 6 in chain 9 opens on column 1's clock
        latch = inst("scan_lockup_9_2")
        move(latch.findITerm("CLK"), inst("scan_lockup_clock_1_1").findITerm("Y").getNet())
    elif fault == "last_latch_low":
        # the latch ahead of chain 4's retiming flop opens while column 3 is low
        inst("scan_lockup_4_3").swapMaster(block.getDb().findMaster("DLLx1_ASAP7_75t_L"))
    elif fault == "enable_on_port":
        # one scan flop's SE goes back to the scan_en port
        flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
        move(flop.findITerm("SE"), block.findBTerm("scan_en").getNet())
    else:
        sys.exit(f"plant: unknown fault {fault}")
    design.writeDb(target)


main()
