import odb


# nets whose wires on the given layers pass within margin of any of the cells, which a cell
# placed under them would break
def nets_over(block, cells, layers=("M1", "M2"), margin=100):
    boxes = []
    for inst in cells:
        box = inst.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    found = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path) and net.getName() not in found:
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or piece.layer.getName() not in layers:
                    continue
                if any(shape.xMin() < x1 and shape.xMax() > x0 and shape.yMin() < y1 and shape.yMax() > y0
                       for x0, y0, x1, y1 in boxes):
                    found.add(net.getName())
                    break
    return found
