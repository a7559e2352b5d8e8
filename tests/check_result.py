import os


def report(key, passed, result, reason, pending=None):
    """Print the one-line result and keep the key's row in the pending list in step with it."""
    print("%s: %s %s" % (key, "PASS" if passed else "FAIL", result))
    if pending:
        update_pending(pending, key, None if passed else "%s, %s" % (result, reason))
    return 0 if passed else 1


def update_pending(path, key, text):
    if not os.path.exists(path) and not text:
        return
    lines = []
    if os.path.exists(path):
        with open(path) as stream:
            lines = stream.read().splitlines()
    row = "%-24s %s" % (key, text) if text else None
    kept = []
    placed = False
    for line in lines:
        words = line.split()
        if words and words[0] == key:
            if row and not placed:
                kept.append(row)
                placed = True
            continue
        kept.append(line)
    if row and not placed:
        kept.append(row)
    with open(path, "w") as stream:
        stream.write("".join(line + "\n" for line in kept))
