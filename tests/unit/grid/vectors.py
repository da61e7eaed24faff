import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from dlc_model import band_map, bitrev, expand, rotate


def band_field(nprb, k0, dc_gap):
    return (dc_gap << 19) | (k0 << 8) | nprb


def control_word(log2_size, prefix, scaling, phase0, phase1, band0, band1):
    return (log2_size | prefix << 4 | scaling << 13 | phase0 << 24 | phase1 << 40
            | band_field(*band0) << 56 | band_field(*band1) << 76)


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# GRID READ

# (log2 size, band of AxC 0, band of AxC 1, share of valid PRBs); a band is (nprb, k0, dc_gap)
GRID_SYMBOLS = [
    (11, (128, 0, 0), (128, 0, 1), 1.0),
    (7, (10, 123, 1), (8, 1412, 0), 0.7),
    (9, (40, 300, 0), (40, 300, 1), 0.5),
    (11, (106, 1412, 0), (106, 1412, 1), 0.9),
    (8, (0, 0, 1), (20, 10, 1), 1.0),
    (10, (85, 1000, 1), (60, 5, 0), 0.0),
    (7, (10, 0, 0), (10, 0, 1), 1.0),
    (11, (128, 1800, 1), (1, 2047, 1), 0.8),
    (7, (5, 60, 1), (11, 127, 0), 0.6),
    (8, (21, 250, 1), (21, 250, 0), 0.9),
    (7, (10, 1412, 0), (10, 1412, 1), 1.0),
    (9, (42, 0, 1), (42, 511, 0), 0.3),
    # short reads back to back, more than the transform's four entries take
    (7, (10, 68, 0), (9, 74, 1), 1.0),
    (7, (4, 0, 0), (10, 0, 1), 0.5),
    (8, (21, 0, 1), (20, 16, 0), 0.8),
    (7, (10, 8, 1), (10, 8, 0), 1.0),
    (7, (6, 90, 0), (3, 100, 1), 0.7),
]


def grid_vectors(generator, folder):
    controls = []
    maps = []
    words = []
    expected = []
    presents = 0
    for log2_size, band0, band1, share in GRID_SYMBOLS:
        size = 1 << log2_size
        phase0 = generator.randrange(1 << 16)
        phase1 = generator.randrange(1 << 16)
        prefix = generator.randrange(min(257, size))
        scaling = generator.randrange(1 << 11)
        controls.append(control_word(log2_size, prefix, scaling, phase0, phase1, band0, band1))

        valid = 0
        for slot in range(256):
            if generator.random() < share:
                valid |= 1 << slot
        maps.append(valid)

        grid = []
        for slot in range(256):
            exponent = generator.randrange(16)
            mantissas = [generator.randrange(512) for _ in range(24)]
            word = exponent << 216
            for index, mantissa in enumerate(mantissas):
                word |= mantissa << (9 * index)
            grid.append((exponent, mantissas))
            words.append(word)

        for index in range(size):
            k = bitrev(index, log2_size)
            for axc, band in ((0, band0), (1, band1)):
                mapped = band_map(k, log2_size, band[0], band[1], band[2])
                data = 0
                if mapped is not None:
                    prb, element = mapped
                    slot = axc << 7 | prb
                    if valid >> slot & 1:
                        exponent, mantissas = grid[slot]
                        real = expand(signed(mantissas[2 * element], 9), exponent)
                        imag = expand(signed(mantissas[2 * element + 1], 9), exponent)
                        data = (real & 0xFFFF) << 16 | (imag & 0xFFFF)
                        presents += 1
                first = int(index == 0 and axc == 0)
                expected.append(first << 44 | axc << 43 | k << 32 | data)

    write_hex(folder / "grid_controls.hex", controls, 24)
    write_hex(folder / "grid_maps.hex", maps, 64)
    write_hex(folder / "grid_words.hex", words, 55)
    write_hex(folder / "grid_expected.hex", expected, 12)
    write_hex(folder / "grid_counts.hex", [len(controls), len(expected), presents], 8)


# ROTATION

ROTATE_SIZES = [7, 11, 8, 9, 10, 7, 7, 11, 8]


def rotate_vectors(generator, folder):
    stream = []
    expected = []
    for log2_size in ROTATE_SIZES:
        size = 1 << log2_size
        for _ in range(generator.choice([0, 0, 1, 3, 17])):
            stream.append(generator.randrange(1 << 99))
        prefix = generator.choice([0, size - 1 if size <= 256 else 256, generator.randrange(min(257, size))])
        scaling = generator.randrange(1 << 11)
        phases = (generator.randrange(1 << 16), generator.randrange(1 << 16))
        control = control_word(log2_size, prefix, scaling, phases[0], phases[1], (0, 0, 0), (0, 0, 0))
        control &= (1 << 56) - 1
        for index in range(size):
            k = bitrev(index, log2_size)
            for axc in (0, 1):
                real = generator.randrange(1 << 16)
                imag = generator.randrange(1 << 16)
                first = int(index == 0 and axc == 0)
                sample_control = control if first else generator.randrange(1 << 56)
                stream.append(1 << 101 | first << 100 | axc << 99 | k << 88
                              | real << 72 | imag << 56 | sample_control)
                out_real, out_imag = rotate((signed(real, 16), signed(imag, 16)), k, log2_size, prefix, phases[axc])
                data = (out_real & 0xFFFF) << 16 | (out_imag & 0xFFFF)
                expected.append(first << 57 | axc << 56 | data << 24 | (control & 0xFFFFFF))
    for _ in range(24):
        stream.append(generator.randrange(1 << 99))

    write_hex(folder / "rotate_stream.hex", stream, 26)
    write_hex(folder / "rotate_expected.hex", expected, 15)
    write_hex(folder / "rotate_counts.hex", [len(stream), len(expected)], 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    grid_vectors(generator, arguments.folder)
    rotate_vectors(generator, arguments.folder)


if __name__ == "__main__":
    main()
