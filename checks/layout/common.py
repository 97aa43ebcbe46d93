import bisect
import os
import sys


class Verdict:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1
        return passed

    def missing(self, name, detail):
        self.check(name, False, detail)
        self.finish()

    def finish(self):
        print(f"{'FAILED' if self.failures else 'PASSED'}: {self.failures} checks failed")
        sys.stdout.flush()
        sys.exit(1 if self.failures else 0)


def read_block(verdict, path):
    import odb

    if not os.path.isfile(path):
        verdict.missing("input", f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        verdict.missing("input", f"{path} holds no block")
    return database, chip.getBlock()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def placed_box(inst, box):
    """A master's box in the block's coordinates."""
    import odb

    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        point = odb.Point(x, y)
        inst.getTransform().apply(point)
        corners.append((point.x(), point.y()))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def overlap(one, other):
    left = max(one[0], other[0])
    bottom = max(one[1], other[1])
    right = min(one[2], other[2])
    top = min(one[3], other[3])
    if left < right and bottom < top:
        return (left, bottom, right, top)
    return None


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def on_track(block, layer, box):
    """The box's centre across the layer's direction lies on one of its tracks."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    if layer.getDirection() == "HORIZONTAL":
        tracks = grid.getGridY()
        centre = (box[1] + box[3]) / 2
    else:
        tracks = grid.getGridX()
        centre = (box[0] + box[2]) / 2
    if centre != int(centre):
        return False
    index = bisect.bisect_left(tracks, int(centre))
    return index < len(tracks) and tracks[index] == centre


def is_supply(sig_type):
    return sig_type in ("POWER", "GROUND")


def um(value, dbu):
    return f"{value / dbu:.3f}"


def first(names, count=5):
    names = list(names)
    if not names:
        return ""
    return ": " + ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")
