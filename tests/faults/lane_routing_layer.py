from plant import plant


def damage(block):
    block.setMaxRoutingLayer(7)
    return "signal routing opened to M7"


plant("lane_routing_layer", "zsic_lane", "routing layers", damage)
