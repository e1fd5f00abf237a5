import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import tdc_model  # noqa: E402


@pytest.fixture
def tdc():
    return tdc_model.Tdc()


@pytest.fixture
def host(tdc):
    return tdc_model.Host(tdc)
