from plant import move_pin, plant


def damage(block):
    bterm = block.findBTerm("y_valid")
    box = bterm.getBPins()[0].getBoxes()[0]
    die = block.getDieArea()
    move_pin(bterm, (box.xMin(), die.yMin(), box.xMax(), die.yMin() + box.getDY()))
    return "y_valid moved from the north edge to the south edge"


plant("lane_pin_edge", "zsic_lane", "pins", damage)
