# Model test set-up

import sys
from pathlib import Path

# Import the model from the repository, wherever pytest is started
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
