"""Least-squares design of the Farrow coefficient table, checked against the interface note."""

import re
import sys
from pathlib import Path

import numpy as np

import txcal_model

INTERFACE = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"
BAND_EDGE = 0.6 * np.pi
FREQUENCIES = 200
FRACTIONS = 41


def grid():
    omega, v = np.meshgrid(np.linspace(0.0, BAND_EDGE, FREQUENCIES),
                           np.linspace(-0.5, 0.5, FRACTIONS), indexing="ij")
    return omega.ravel(), v.ravel()


def design():
    """Real c1[i] and c2[i], i = 0..2, minimising the complex error on the grid."""
    omega, v = grid()
    fixed = np.zeros(omega.shape, dtype=complex)
    columns = []

    # c0 = delta/2 - c2/4 and c3 = -4 delta - 4 c1 hold mu = 0 to w[2]
    for i in range(3):
        delta = 1.0 if i == 2 else 0.0
        near = np.exp(-1j * omega * i)
        far = np.exp(-1j * omega * (5 - i))
        odd = v - 4 * v ** 3
        even = v ** 2 - 0.25
        fixed += (delta / 2 - 4 * delta * v ** 3) * near + (delta / 2 + 4 * delta * v ** 3) * far
        columns.append(odd * (near - far))
        columns.append(even * (near + far))

    matrix = np.stack(columns, axis=1)
    target = np.exp(-1j * omega * (2.5 + v)) - fixed
    solution, *_ = np.linalg.lstsq(np.vstack([matrix.real, matrix.imag]),
                                   np.concatenate([target.real, target.imag]), rcond=None)
    return solution[0::2], solution[1::2]


def quantize(c1, c2):
    delta = np.array([0, 0, 1])
    table_c1 = np.round(1024 * c1).astype(int)
    table_c2 = np.round(1024 * c2).astype(int)
    table_c0 = 4096 * delta - 2 * table_c2
    table_c3 = -4096 * delta - 4 * table_c1
    return [tuple(int(x) for x in row) for row in (table_c0, table_c1, table_c2, table_c3)]


def passband_error(table):
    """Largest |H(w, v) - exp(-jw(2.5 + v))| of a coefficient table on the design grid."""
    omega, v = grid()
    c0, c1, c2, c3 = (np.array(row, dtype=float) for row in table)
    c0 = c0 / 8192
    c1, c2, c3 = c1 / 1024, c2 / 1024, c3 / 1024
    response = np.zeros(omega.shape, dtype=complex)
    for i in range(3):
        even = c0[i] + v ** 2 * c2[i]
        odd = v * c1[i] + v ** 3 * c3[i]
        response += (even + odd) * np.exp(-1j * omega * i)
        response += (even - odd) * np.exp(-1j * omega * (5 - i))
    return float(np.max(np.abs(response - np.exp(-1j * omega * (2.5 + v)))))


def documented_table(path=INTERFACE):
    rows = []
    for name in ("C0", "C1", "C2", "C3"):
        match = re.search(r"^%s \(x 2\^-1[03]\)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$" % name,
                          path.read_text(), re.MULTILINE)
        if not match:
            raise ValueError("no row %s in %s" % (name, path))
        rows.append(tuple(int(x) for x in match.groups()))
    return rows


def model_table():
    return [txcal_model.FARROW_C0, txcal_model.FARROW_C1,
            txcal_model.FARROW_C2, txcal_model.FARROW_C3]


def main():
    table = quantize(*design())
    print("coefficient   i = 0   i = 1   i = 2")
    for name, row in zip(("C0 (x 2^-13)", "C1 (x 2^-10)", "C2 (x 2^-10)", "C3 (x 2^-10)"), table):
        print("%-12s %7d %7d %7d" % ((name,) + row))
    error = passband_error(table)
    print("passband error %.4f (%.1f dB), 0 to 0.6 pi, mu 0 to 1" % (error, 20 * np.log10(error)))

    failures = []
    if table != documented_table():
        failures.append("the interface note")
    if table != model_table():
        failures.append("the model")
    if failures:
        print("MISMATCH with " + " and ".join(failures))
        return 1
    print("table matches the interface note and the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
