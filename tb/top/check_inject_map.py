#!/usr/bin/env python3
# Upset access file check
import re
import sys
from pathlib import Path

COPY_INSTANCE = re.compile(r"(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*tmr_copy[0-2]\s*\(")
FLOP_LINE = re.compile(r"^\s*(?:if\s*\(.*\)\s*|else\s+)?(\w+)(?:\s*\[[^\]]*\])?\s*<=", re.M)
ACCESS_LINE = re.compile(r'^public_flat_(rw|rd)\s+-module\s+"(\w+)"\s+-var\s+"(\w+)"', re.M)
COPY_LOOP = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*3\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)


def module_text(sources, name):
    for text in sources.values():
        match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % name, text, re.M | re.S)
        if match:
            return match.group(1)
    return None


def block_body(text, start):
    depth = 1
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + token.start()]
    return text[start:]


def main():
    if len(sys.argv) != 3:
        print("usage: check_inject_map.py <rtl folder> <access file>")
        print("0 passed, 1 failed")
        return 1
    rtl, access_path = Path(sys.argv[1]), Path(sys.argv[2])
    passed = failed = 0

    # read the sources and the access file
    sources = {path: path.read_text() for path in sorted(rtl.rglob("*.sv"))}
    if not sources or not access_path.is_file():
        print("FAIL no RTL under %s or no access file %s" % (rtl, access_path))
        print("0 passed, 1 failed")
        return 1
    access = {(module, var): kind for kind, module, var in ACCESS_LINE.findall(access_path.read_text())}

    # find every module instanced as a copy
    copy_modules = set()
    for text in sources.values():
        copy_modules.update(COPY_INSTANCE.findall(text))
    print("%d copy modules: %s" % (len(copy_modules), " ".join(sorted(copy_modules))))
    if not copy_modules:
        print("FAIL no module instanced as tmr_copy0, tmr_copy1 or tmr_copy2")
        failed += 1

    # every flop of a copy module must be writable
    for module in sorted(copy_modules):
        text = module_text(sources, module)
        if text is None:
            print("FAIL %s: source not found" % module)
            failed += 1
            continue
        if not re.search(r"always_ff", text) and not re.search(r"always\s*@", text):
            print("ok   %s: no flops" % module)
            passed += 1
            continue
        flops = sorted(set(FLOP_LINE.findall(text)))
        missing = [var for var in flops if access.get((module, var)) != "rw"]
        if not flops or missing:
            print("FAIL %s: flops %s, not writable %s" % (module, " ".join(flops), " ".join(missing) or "none"))
            failed += 1
        else:
            print("ok   %s: %s" % (module, " ".join(flops)))
            passed += 1

    # Fail any flop in a generate block over the three copies, because it
    # carries no tmr_copy<k> name and the bands and the region check miss it.
    blocks = strays = 0
    for path, text in sources.items():
        for module, body in MODULE.findall(text):
            for loop in COPY_LOOP.finditer(body):
                blocks += 1
                block = block_body(body, loop.end())
                if "always_ff" not in block and not re.search(r"always\s*@", block):
                    continue
                flops = sorted(set(FLOP_LINE.findall(block))) or ["(unparsed)"]
                print("FAIL %s.%s in %s: copy flops outside a copy cell: %s" % (module, loop.group(2), path,
                                                                            " ".join(flops)))
                strays += 1
    if strays:
        failed += strays
    else:
        print("ok   %d generate blocks over the three copies, no flop in any" % blocks)
        passed += 1

    # the protected RAM arrays and their marker
    for module, var, kind in (("dpram", "mem", "rw"), ("ecc_ram", "corrected_count", None),
                              ("ecc_ram_shared", "corrected_count", None),
                              ("count_bank", "mem", "rw"), ("count_bank", "corrected_count", None)):
        if (module, var) in access and (kind is None or access[(module, var)] == kind):
            print("ok   %s.%s listed" % (module, var))
            passed += 1
        else:
            print("FAIL %s.%s not listed" % (module, var))
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
