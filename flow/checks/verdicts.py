"""PASS, FAIL and INFO lines of an own check, and its exit status."""
import os
import sys
import traceback


class Summary:
    def __init__(self, prefix):
        self.prefix = prefix
        self.lines = []
        self.failed = 0

    def item(self, ok, name, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {self.prefix}.{name} {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        self.lines.append(f"INFO {self.prefix}.{name} {detail}")

    # A step that stops with an error fails as a whole
    def guarded(self, name, step, *args):
        try:
            step(*args)
        except Exception as error:
            traceback.print_exc()
            self.item(False, name, f"{type(error).__name__}: {error}")

    # The check fails when any item failed, or when nothing was judged
    def finish(self, path, last=None):
        if last:
            self.lines.append(last)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))
        judged = any(line.startswith(("PASS", "FAIL")) for line in self.lines)
        sys.exit(1 if self.failed or not judged else 0)


def load_block(path, design):
    """The block of an OpenROAD database, which must hold the named design."""
    import odb

    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != design:
        raise RuntimeError(f"{path} holds {block.getName()}, not {design}")
    return db, block


def pending_rows(path, prefix):
    """Keys of the project's own open items in signoff/pending that start with prefix."""
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0].startswith(prefix):
                    rows.append(fields[0])
    return rows
