from pathlib import Path


# A metal change's list of the spare cells that it uses, one entry a line: "bit NET" for the
# changed net, "spare GROUP NAME" for a used spare and "spare GROUP NAME NET" for a spare diode
# with the net that it protects. Blank lines and lines starting with # are skipped.
def read_used_spares(path):
    bit = None
    spares = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "bit" and len(words) == 2 and bit is None:
            bit = words[1]
        elif words[0] == "spare" and len(words) in (3, 4) and words[2].startswith(f"spare_{words[1]}_"):
            spares.append((words[1], words[2], words[3] if len(words) == 4 else None))
        else:
            raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
    names = [name for _, name, _ in spares]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a spare is listed twice")
    return {"bit": bit, "spares": spares}
