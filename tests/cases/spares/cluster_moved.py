# =============================================================================
# cluster_moved.py
# A whole cluster and its table rows moved 200 um away
# =============================================================================

import collections
import math
import re

expect = "beyond 150 um"


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def spoil(block, table):
    dbu = block.getDbUnitsPerMicron()
    members = collections.defaultdict(list)
    flops = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            members[int(inst.getName().split("_")[1])].append(inst)
        elif re.match(r"sg13g2_s?dfr", inst.getMaster().getName()):
            flops.append(centre(inst))
    middles = {}
    for number, insts in members.items():
        points = [centre(i) for i in insts]
        middles[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # The flip-flop whose second nearest cluster lies farthest away
    # depends on its nearest cluster alone, which is moved straight away
    # from it
    best = None
    for point in flops:
        ranked = sorted((math.dist(point, c), n) for n, c in middles.items())
        if best is None or ranked[1][0] > best[0]:
            best = (ranked[1][0], point, ranked[0][1])
    _, point, number = best
    away = (middles[number][0] - point[0], middles[number][1] - point[1])
    length = math.hypot(*away) or 1.0
    dx = int(round(200 * dbu * away[0] / length))
    dy = int(round(200 * dbu * away[1] / length))

    for inst in members[number]:
        x, y = inst.getLocation()
        inst.setDoNotTouch(False)
        inst.setLocation(x + dx, y + dy)
        inst.setDoNotTouch(True)
    for row in table["cells"]:
        if row["cluster"] == number:
            row["x"] += dx / dbu
            row["y"] += dy / dbu
    x, y = table["clusters"][number]
    table["clusters"][number] = (x + dx / dbu, y + dy / dbu)
