from plant import plant


def damage(block):
    net = block.findBTerm("scan_out[0]").getNet()
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    inst = driver.getInst()
    inst.rename("u_sync.sync_first_reg")
    return "last flop of chain 0 (%s) renamed as a synchronizer's first stage" % driver.getMTerm().getName()


plant("lane_chain_ends_sync", "zsic_lane", "scan", damage)
