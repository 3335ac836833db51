# The fourth pass stopped after one rip-up iteration and kept 56,900 overflow over the lanes. Thirty
# iterations took that database to 334 in ten minutes. On the fifth pass's database fifteen took
# fourteen minutes and left 1,509, at the north port band over the west lane column, across the
# basis unit at the row channel's height and at the row channel's east end. After sixty the router
# starts the count again with the clock nets' rules removed one at a time, and no round ended
# within an hour, so the top takes fifteen and reads the overflow map before detailed routing.
set iterations 15
set congestion -allow_congestion

# With global-route parasitics 1,602 endpoints missed hold, the worst by 204.4 ps, against +9.8 ps
# after the tree, and the repair ran for more than half an hour without a result. The misses came
# from the tree, whose levelling did not hold on routed clock wires, so the leaves are levelled
# again on global-route parasitics ahead of the repair.
set relevel 1

# the new delay stages and hold buffers go into crowded channels, as after the tree
set displacement {-max_displacement {2000 400}}

# Hold repair here reroutes every changed net with the whole router once a buffer (FastRoute's
# congestion history, seen in a stack trace of the resizer): after the levelling 3,024 endpoints
# missed hold and the repair had not finished a pass in 15 minutes. The top's hold is repaired in
# the ECO stage on the routed database, whose parasitics the resizer does not reroute.
set hold_repair 0
