"""Spare-cell groups placed by a greedy cover of each clock region's registers and bank pins."""

from collections import defaultdict

import numpy


def read_mix(db, path):
    """The cells of one group as (master, count), one 'cell MASTER COUNT' a line."""
    mix = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "cell" or len(words) != 3 or not words[2].isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        if db.findMaster(words[1]) is None:
            raise ValueError(f"{path}:{number}: no master {words[1]}")
        mix.append((words[1], int(words[2])))
    if not mix:
        raise ValueError(f"{path} names no cells")
    return mix


class Sites:
    """Free sites of the block's rows. Rows are split around the banks, so several share a height."""

    def __init__(self, block, keep_out=()):
        self.unit = block.getDbUnitsPerMicron()
        self.rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
        self.site_width = self.rows[0].getSite().getWidth()
        self.row_height = self.rows[0].getSite().getHeight()
        self.free = [bytearray(b"\x01") * row.getSiteCount() for row in self.rows]
        self.rows_at = defaultdict(list)
        for index, row in enumerate(self.rows):
            self.rows_at[row.getBBox().yMin()].append(index)
        self.row_ys = sorted(self.rows_at)
        for inst in block.getInsts():
            if inst.isPlaced():
                self.take(inst.getBBox())
        for box in keep_out:
            self.take(box)

    def take(self, box):
        for y in self.row_ys:
            if y >= box.yMax():
                break
            if y + self.row_height <= box.yMin():
                continue
            for index in self.rows_at[y]:
                row_box = self.rows[index].getBBox()
                if box.xMax() <= row_box.xMin() or box.xMin() >= row_box.xMax():
                    continue
                start = max(0, (box.xMin() - row_box.xMin()) // self.site_width)
                end = min(self.rows[index].getSiteCount(),
                          -(-(box.xMax() - row_box.xMin()) // self.site_width))
                self.free[index][start:end] = bytes(end - start)

    def runs(self, index):
        """Runs of free sites in one row as (first, count)."""
        free = self.free[index]
        site = 0
        while True:
            first = free.find(1, site)
            if first < 0:
                return
            end = free.find(0, first)
            end = len(free) if end < 0 else end
            yield first, end - first
            site = end


def plan_groups(sites, sinks, group_sites, widest, reach_um, grid_um=10.0, window_um=12.0, room=2.0):
    """Group centres as (region, (x_um, y_um), sinks reached), region by region.

    A candidate is a run of free sites wide enough for the widest cell, at most one a grid tile,
    with room times the group's sites free within the window around it. The centre is the middle of
    the widest cell at the west end of the run.
    """
    unit = sites.unit
    free = defaultdict(int)
    starts = {}
    for index, row in enumerate(sites.rows):
        box = row.getBBox()
        row_y = (box.yMin() + sites.row_height / 2) / unit
        for first, count in sites.runs(index):
            x = box.xMin() + first * sites.site_width
            for site in range(first, first + count):
                tile_x = int((box.xMin() + site * sites.site_width) / unit // grid_um)
                free[(tile_x, int(row_y // grid_um))] += 1
            if count * sites.site_width >= widest:
                point = ((x + widest / 2) / unit, row_y)
                starts.setdefault((int(point[0] // grid_um), int(row_y // grid_um)), point)

    window = int(window_um // grid_um)
    candidates = []
    for (tile_x, tile_y), point in sorted(starts.items()):
        found = sum(free.get((tile_x + dx, tile_y + dy), 0) for dx in range(-window, window + 1)
                    for dy in range(-window, window + 1))
        if found >= room * group_sites:
            candidates.append(point)
    if not candidates:
        raise ValueError("no candidate place has room for a group")

    # Greedy cover: the candidate that reaches the most sinks not yet reached, until none is left
    candidate_points = numpy.array(candidates)
    groups = []
    for region, points in sinks.items():
        names = [f"{kind} {name} ({x:.0f}, {y:.0f})" for kind, name, x, y in points]
        points = numpy.array([(x, y) for _, _, x, y in points])
        cover = (numpy.abs(points[:, None, 0] - candidate_points[None, :, 0])
                 + numpy.abs(points[:, None, 1] - candidate_points[None, :, 1])) <= reach_um
        uncovered = numpy.ones(len(points), dtype=bool)
        chosen = []
        while uncovered.any():
            score = cover[uncovered].sum(axis=0)
            best = int(score.argmax())
            if score[best] == 0:
                missed = [names[index] for index in numpy.flatnonzero(uncovered)[:8]]
                raise ValueError(f"{int(uncovered.sum())} sinks of {region} lie beyond every candidate: "
                                 + ", ".join(missed))
            uncovered &= ~cover[:, best]
            chosen.append(best)

        # A group whose sinks all lie within reach of the others is dropped, latest first
        for best in list(reversed(chosen)):
            others = [index for index in chosen if index != best]
            if others and cover[:, others].any(axis=1)[cover[:, best]].all():
                chosen.remove(best)
        for best in chosen:
            groups.append((region, tuple(candidate_points[best]), int(cover[:, best].sum())))
    return groups
