import filecmp
import os
import sys
import tempfile

import vectors

FILES = ('search_stream.hex', 'search_expected.txt', 'crs_pilots.txt')


def test_committed_vectors_are_current():
    with tempfile.TemporaryDirectory() as directory:
        vectors.write_search(directory)
        vectors.write_pilots(directory)
        for name in FILES:
            assert filecmp.cmp(os.path.join(directory, name), os.path.join(vectors.CASES, name), shallow=False), \
                f'{name} differs from {vectors.COMMAND}'


if __name__ == '__main__':
    test_committed_vectors_are_current()
    print('test_vectors passed')
    sys.exit(0)
