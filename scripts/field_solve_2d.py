#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# field_solve_2d.py
# Coupling of two parallel Metal3 wires by a two-dimensional field solution
# ------------------------------------------------------------------------------
#
# Solves Laplace's equation on a cross-section (finite differences on a
# 10 nm grid, conjugate gradients) for two minimum-width Metal3 wires side by
# side, one at 1 V and one at 0 V, and gives the charge on the second per um
# of length: their coupling capacitance. The stack is read from the kit's
# interconnect technology file: Metal3's thickness and minimum width, the
# oxide thicknesses to Metal2 and Metal4 and the oxides' permittivity, taken
# as one uniform dielectric. Three surroundings bound the real ones: ground
# planes at Metal2 and Metal4 (dense crossing wires on both sides), a plane at
# Metal2 alone, and the substrate alone. The spacings are those of wires on
# adjacent routing tracks of the 0.42 um pitch, and with one and two free
# tracks between them.
#
# usage: field_solve_2d.py ITF_FILE OUT_FILE [JOBS]
#
# Fails on a missing file or layer, and when a solution does not converge.

import multiprocessing
import re
import sys

import numpy as np

GRID = 0.01        # um
HALF_WIDTH = 4.0   # um either side of the pair's centre
OPEN = 5.0         # um of dielectric to a zero-flux edge where no plane is
EPSILON_0 = 8.854e-3  # fF/um
SPACINGS = (0.22, 0.64, 1.06)


def fail(message):
    print(f"field_solve_2d: {message}", file=sys.stderr)
    sys.exit(1)


def read_stack(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for kind, name, body in re.findall(r"^\s*(CONDUCTOR|DIELECTRIC)\s+(\S+)\s*\{([^}]*)\}", text, re.M):
        fields = dict(re.findall(r"(\w+)\s*=\s*([0-9.eE+-]+)", body))
        layers[name] = {key: float(value) for key, value in fields.items()}
    order = re.findall(r"^\s*(?:CONDUCTOR|DIELECTRIC)\s+(\S+)", text, re.M)
    for name in ("Metal2", "Metal3", "Metal4", "ox2", "ox3"):
        if name not in layers:
            fail(f"{path}: no layer {name}")
    # The file lists the stack from the top: ox3 lies between Metal4 and
    # Metal3, ox2 between Metal3 and Metal2
    if not order.index("Metal4") < order.index("ox3") < order.index("Metal3") < order.index("ox2") < order.index("Metal2"):
        fail(f"{path}: unexpected layer order")
    below_substrate = 0.0
    for name in order[order.index("Metal3") + 1:]:
        below_substrate += layers[name]["THICKNESS"]
        if name == "dummyOx":
            break
    return {
        "thickness": layers["Metal3"]["THICKNESS"],
        "width": layers["Metal3"]["WMIN"],
        "to_metal2": layers["ox2"]["THICKNESS"],
        "to_metal4": layers["ox3"]["THICKNESS"],
        "to_substrate": below_substrate,
        "er": layers["ox3"]["ER"],
    }


def laplacian(u):
    padded = np.pad(u, 1, mode="edge")
    return 4 * u - (padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:])


def coupling(case):
    stack, surrounding, below, above, space = case
    width, thickness = stack["width"], stack["thickness"]
    height_below = below if below is not None else OPEN
    height_above = above if above is not None else OPEN
    rows = int(round((height_below + thickness + height_above) / GRID)) + 1
    columns = int(round(2 * HALF_WIDTH / GRID)) + 1
    fixed = np.zeros((rows, columns), bool)
    value = np.zeros((rows, columns))
    if below is not None:
        fixed[0, :] = True
    if above is not None:
        fixed[-1, :] = True
    bottom = int(round(height_below / GRID))
    top = bottom + int(round(thickness / GRID))
    centre = columns // 2

    def wire(left, right):
        return (slice(bottom, top + 1),
                slice(int(round(left / GRID)) + centre, int(round(right / GRID)) + centre + 1))

    driven = wire(-space / 2 - width, -space / 2)
    sensed = wire(space / 2, space / 2 + width)
    fixed[driven] = True
    value[driven] = 1.0
    fixed[sensed] = True
    free = ~fixed

    def operator(u):
        result = laplacian(u * free)
        result[fixed] = 0
        return result

    rhs = -laplacian(value)
    rhs[fixed] = 0
    x = np.zeros_like(value)
    residual = rhs.copy()
    direction = residual.copy()
    norm = (residual * residual).sum()
    tolerance = 1e-14 * rhs.size
    for iteration in range(50000):
        product = operator(direction)
        step = norm / (direction * product).sum()
        x += step * direction
        residual -= step * product
        new_norm = (residual * residual).sum()
        if new_norm < tolerance:
            break
        direction = residual + (new_norm / norm) * direction
        norm = new_norm
    else:
        return (surrounding, space, None, iteration)
    potential = x * free + value * fixed
    mask = np.zeros_like(fixed)
    mask[sensed] = True
    charge = 0.0
    for shift in ((1, 0), (-1, 0), (0, 1), (0, -1)):
        charge += potential[np.roll(mask, shift, axis=(0, 1)) & ~mask].sum()
    return (surrounding, space, EPSILON_0 * stack["er"] * charge, iteration)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: field_solve_2d.py ITF_FILE OUT_FILE [JOBS]")
    stack = read_stack(sys.argv[1])
    jobs = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    surroundings = (
        ("planes at Metal2 and Metal4", stack["to_metal2"], stack["to_metal4"]),
        ("plane at Metal2 only", stack["to_metal2"], None),
        ("substrate only", stack["to_substrate"], None),
    )
    cases = [(stack, name, below, above, space) for name, below, above in surroundings for space in SPACINGS]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(coupling, cases)
    lines = [
        "Coupling of two parallel Metal3 wires, two-dimensional field solution (scripts/field_solve_2d.py)",
        f"Stack: {sys.argv[1]}",
        f"Metal3 {stack['width']} um wide, {stack['thickness']} um thick; {stack['to_metal2']} um to Metal2, "
        f"{stack['to_metal4']} um to Metal4, {stack['to_substrate']:.2f} um to the substrate; relative permittivity {stack['er']}",
        f"Grid {GRID} um, {2 * HALF_WIDTH} um wide; {OPEN} um of dielectric to a zero-flux edge where no plane is",
        "",
        f"{'surrounding':<30} {'spacing um':>10} {'free tracks':>11} {'coupling fF/um':>14} {'iterations':>10}",
    ]
    for (surrounding, space, value, iterations), free_tracks in zip(results, [0, 1, 2] * len(surroundings)):
        if value is None:
            fail(f"{surrounding}, spacing {space}: no convergence after {iterations} iterations")
        lines.append(f"{surrounding:<30} {space:>10.2f} {free_tracks:>11d} {value:>14.4f} {iterations:>10d}")
    text = "\n".join(lines) + "\n"
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
