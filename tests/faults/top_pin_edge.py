from plant import move_pin, plant


def damage(block):
    bterm = block.findBTerm("rx_valid")
    box = bterm.getBPins()[0].getBoxes()[0]
    die = block.getDieArea()
    height = die.yMax() - die.yMin()
    move_pin(bterm, (die.xMin(), die.yMin() + height // 2, die.xMin() + box.getDY(), die.yMin() + height // 2 + box.getDX()))
    return "rx_valid moved from the north edge to the west edge"


plant("top_pin_edge", "zsic", "pins", damage)
