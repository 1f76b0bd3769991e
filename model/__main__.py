import sys

from model.case_file import main

sys.exit(main())
