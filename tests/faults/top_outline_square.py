import odb
from plant import plant


def damage(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx()))
    return "die made square"


plant("top_outline_square", "zsic", "outline", damage)
