#!/usr/bin/env python3
"""Runs a build step only when the content of its inputs or its command has changed."""

import argparse
import hashlib
import os
import subprocess
import sys

SKIPPED = {'__pycache__', '.git'}


def digest_path(hasher, path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders[:] = sorted(folder for folder in folders if folder not in SKIPPED)
            for name in sorted(files):
                if name.endswith('.pyc'):
                    continue
                digest_file(hasher, os.path.join(root, name))
    elif os.path.isfile(path):
        digest_file(hasher, path)
    else:
        sys.exit(f'stamp: input {path} is missing')


def digest_file(hasher, path):
    hasher.update(b'file\0' + path.encode() + b'\0')
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stamp', help='file that keeps the digest of the last good run')
    parser.add_argument('--name', default=None)
    parser.add_argument('--input', action='append', default=[], help='file or folder whose content counts')
    parser.add_argument('--word', action='append', default=[], help='text that counts, such as a tool version')
    parser.add_argument('--output', action='append', default=[], help='file that the step must leave')
    parser.add_argument('command', help='shell command of the step')
    arguments = parser.parse_args()
    name = arguments.name or os.path.basename(os.path.dirname(arguments.stamp))

    hasher = hashlib.sha256()
    hasher.update(b'command\0' + arguments.command.encode() + b'\0')
    for word in arguments.word:
        hasher.update(b'word\0' + word.encode() + b'\0')
    for path in arguments.input:
        digest_path(hasher, path)
    digest = hasher.hexdigest()

    previous = None
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            previous = handle.read().strip()
    if previous == digest and all(os.path.exists(path) for path in arguments.output):
        print(f'{name}: inputs unchanged, nothing to do')
        return 0

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    print(f'{name}: running')
    sys.stdout.flush()
    status = subprocess.call(['bash', '-o', 'pipefail', '-c', arguments.command])
    if status != 0:
        print(f'{name}: failed with exit code {status}', file=sys.stderr)
        return status
    missing = [path for path in arguments.output if not os.path.exists(path)]
    if missing:
        print(f'{name}: the step left no {", ".join(missing)}', file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(arguments.stamp) or '.', exist_ok=True)
    with open(arguments.stamp, 'w') as handle:
        handle.write(digest + '\n')
    print(f'{name}: done')
    return 0


if __name__ == '__main__':
    sys.exit(main())
