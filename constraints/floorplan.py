# nextpnr-ecp5 --pre-place script: regions for the link receivers, the jet lanes and the sorter
# of jet_board_top on the LFE5U-85F (slice tiles at x 2-124, y 2-93)
import re

# columns from the left edge to the right edge
LINK_LEFT = (2, 21)
LANE_LEFT = (22, 52)
MIDDLE = (53, 73)
LANE_RIGHT = (74, 104)
LINK_RIGHT = (105, 124)

# The links of a bank sit in two clusters of four (input rows 11-20, 35-44, 47-56, 83-92 on
# either edge). Bands overlap by a few rows, so that a dense cluster can spill over.
BANDS = [(2, 30), (24, 50), (44, 72), (66, 93)]

SLICE_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
OUTPUTS = ("F", "OFX", "FCO")


def region(name, columns, rows):
    ctx.createRectangularRegion(name, columns[0], rows[0], columns[1], rows[1])
    return name


regions = {}

# link L: cluster L // 4, left edge for links 0-15
for cluster in range(8):
    columns = LINK_LEFT if cluster < 4 else LINK_RIGHT
    regions[("link", cluster)] = region(f"links_{cluster}", columns, BANDS[cluster % 4])

# Lanes in phi order: lane k takes the towers of links 2k-4 to 2k+5, so a pair of lanes sits
# beside the cluster of its own links.
for pair in range(8):
    columns = LANE_LEFT if pair < 4 else LANE_RIGHT
    regions[("lane", pair)] = region(f"lanes_{pair}", columns, BANDS[pair % 4])

# the sorter in the middle columns near the top, and the framer below it, close to the output
# pins of the right edge (rows 35-38)
regions[("sorter", 0)] = region("sorter", MIDDLE, (2, 38))
regions[("framer", 0)] = region("framer", MIDDLE, (36, 52))

patterns = [
    (re.compile(r"^links\[(\d+)\]\."), lambda match: ("link", int(match.group(1)) // 4)),
    (re.compile(r"^core\.lanes\[(\d+)\]\."), lambda match: ("lane", int(match.group(1)) // 2)),
    (re.compile(r"^core\.sorter\."), lambda match: ("sorter", 0)),
    (re.compile(r"^core\.framer\."), lambda match: ("framer", 0)),
]

# flip-flops whose source line is in the sorter belong to it, whatever net names them
SORTER_SOURCE = re.compile(r"rtl/core/sorter\.sv:")


def source_of(cell):
    try:
        return str(cell.attrs["src"])
    except (KeyError, IndexError):
        return ""


def unit_of(name):
    for pattern, key in patterns:
        match = pattern.match(name)
        if match:
            return key(match)
    return None


# Cells are named after a net they drive, and synthesis sometimes names a LUT after a net of
# another unit (the sorter's landing logic after a lane's candidate port, for example). A LUT is
# therefore constrained only when every cell that it drives belongs to the same region.
def drives_only(cell, key):
    for port in OUTPUTS:
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        for user in cell.ports[port].net.users:
            if unit_of(str(user.cell.name)) != key:
                return False
    return True


def in_cluster(cell):
    if str(cell.type) == "TRELLIS_RAMW":
        return True
    return str(cell.type) == "TRELLIS_COMB" and "MODE" in cell.params \
        and str(cell.params["MODE"]) in ("CCU2", "DPRAM")


counts = {}
for name, cell in ctx.cells:
    if str(cell.type) not in SLICE_TYPES:
        continue
    key = unit_of(name)
    # The strict legaliser does not finish when the lanes' carry chains and LUT RAMs, whose cells
    # keep fixed positions to each other, are held in the lane regions, so they are left free.
    if key is not None and key[0] == "lane" and in_cluster(cell):
        counts["lane cluster"] = counts.get("lane cluster", 0) + 1
        continue
    if str(cell.type) == "TRELLIS_FF" and SORTER_SOURCE.search(source_of(cell)):
        key = ("sorter", 0)
    if key is None:
        continue
    if str(cell.type) == "TRELLIS_COMB" and not drives_only(cell, key):
        counts["free"] = counts.get("free", 0) + 1
        continue
    ctx.constrainCellToRegion(name, regions[key])
    counts[key[0]] = counts.get(key[0], 0) + 1

print("floorplan: " + ", ".join(f"{count} {unit} cells" for unit, count in sorted(counts.items())))
