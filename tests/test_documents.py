# ------------------------------------------------------------------------
# test_documents.py    Every document and run record renders cleanly
# ------------------------------------------------------------------------

import pathlib

import docutils.core
import docutils.utils
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
DOCUMENTS = sorted((ROOT / "doc").glob("*.rst")) + sorted((ROOT / "runs").glob("*.rst"))


def render(path):
    settings = {"report_level": 2, "halt_level": 2, "warning_stream": False}
    docutils.core.publish_string(path.read_text(), source_path=str(path),
                                 writer_name="null", settings_overrides=settings)


@pytest.mark.parametrize("path", DOCUMENTS, ids=lambda path: path.name)
def test_renders(path):
    render(path)


def test_bad_table_fails():
    with pytest.raises(docutils.utils.SystemMessage):
        render(ROOT / "tests" / "cases" / "documents" / "bad_table.rst")
