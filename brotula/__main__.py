import sys

from brotula.cli import main

sys.exit(main())
