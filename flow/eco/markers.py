import re

from messages import fail

BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


# markers of a report of the router or its checker: (type, sources, layer, x0, y0, x1, y1),
# the sources sorted and the box in microns. A line of another form fails.
def read_markers(path):
    found = []
    kind = sources = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                sources = tuple(sorted(word.split(":", 1)[1] for word in text.split()[1:] if ":" in word))
            elif text.startswith("bbox"):
                numbers = BBOX.fullmatch(text)
                if numbers is None or kind is None or sources is None:
                    fail(f"unparsed line in {path}: {text}")
                found.append((kind, sources, numbers.group(5), *(float(numbers.group(i)) for i in range(1, 5))))
                kind = sources = None
            elif text:
                fail(f"unparsed line in {path}: {text}")
    if kind is not None or sources is not None:
        fail(f"{path} ends inside a marker")
    return found
