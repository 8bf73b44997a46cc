#!/usr/bin/env python3
"""Checks the references in the project's documents.

Reads every reStructuredText file given (or README.rst, doc/, runs/, eco/ and
tools/ by default) and fails on:

* a citation *Title*, section Name whose title is no document's title here, or
  whose section is no section of that document (a section name may wrap
  across lines and may itself be set in italics);
* an italic *Title* ending in "of the mask allocator" that names no document;
* a literal path with a folder (``dir/file.ext``) that exists neither from the
  repository root nor from the document's folder; paths into build/, absolute
  paths, patterns and make variables are skipped, since they name built or
  installed files, and so are bare file names, which may name built views;
  a path that only an earlier release held stands if its paragraph names, as
  ``abc1234``, a commit that holds it;
* an image, figure or include directive whose file is missing;
* a file that docutils cannot parse (errors only; Sphinx directives such as
  toctree are allowed).

Prints one line per fault and a summary line 'doc-refs: PASS|FAIL ...'.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

SECTION_UNDERLINE = re.compile(r'^([=\-~^"\'`#*+])\1{2,}\s*$')
PATH_EXTENSIONS = ('.rst', '.py', '.tcl', '.toml', '.sv', '.v', '.mk', '.sh', '.png',
                   '.txt', '.sdc', '.json', '.def', '.sha256', '.inc', '.patch', '.csv')


def titles_and_sections(path):
    """Returns the document title and the set of its section titles."""
    lines = open(path, encoding='utf-8').read().split('\n')
    sections = []
    for index in range(1, len(lines)):
        text = lines[index - 1].strip()
        if not text or not SECTION_UNDERLINE.match(lines[index]):
            continue
        if len(lines[index].rstrip()) < len(text):
            continue
        if index >= 2 and SECTION_UNDERLINE.match(lines[index - 2]):
            pass
        sections.append(text)
    if not sections:
        return None, set()
    return sections[0], set(sections[1:])


def plain(text):
    """Section text without italics, collapsed to single spaces."""
    return re.sub(r'\s+', ' ', text.replace('*', '')).strip()


def in_commit(root, commit, path):
    """True if the commit holds the path; a missing git or commit is False."""
    try:
        result = subprocess.run(['git', '-C', root, 'cat-file', '-e', f'{commit}:{path}'],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except OSError:
        return False
    return result.returncode == 0


def check_file(path, root, titles, faults):
    text = open(path, encoding='utf-8').read()
    folder = os.path.dirname(path)
    flat = re.sub(r'\s+', ' ', text)

    # Citations with a section.
    for match in re.finditer(r'\*([^*]+?)\*,? sections? (.{0,120})', flat):
        title = match.group(1).strip()
        rest = plain(match.group(2))
        if title not in titles:
            faults.append(f'{path}: cites "{title}", which is no document title')
            continue
        sections = titles[title][1]
        if not any(rest.startswith(plain(name)) for name in sections):
            faults.append(f'{path}: "{title}" has no section at "{rest[:50]}"')

    # Italic document titles.
    for match in re.finditer(r'\*([A-Z][^*]{3,100}?)\*', flat):
        title = match.group(1).strip()
        if title.endswith('of the mask allocator') and title not in titles:
            faults.append(f'{path}: cites "{title}", which is no document title')

    # Literal paths.
    for match in re.finditer(r'``([^`\s]+)``', text):
        literal = match.group(1).rstrip('.,;:')
        if any(mark in literal for mark in '*$%{}<>|()=[]') or literal.startswith(('/', 'build/', '-', '~')):
            continue
        # A bare file name may be a built view or a file beside another that the
        # text names, so only paths with a folder are held to the checkout.
        if '/' not in literal or not re.match(r'^[\w.\-]+(/[\w.\-]+)+/?$', literal):
            continue
        if '/' in literal and not literal.endswith(PATH_EXTENSIONS) and not literal.endswith('/'):
            # a hierarchical name (u_ml_fifo/...) or a net, not a file
            first = literal.split('/')[0]
            if not os.path.exists(os.path.join(root, first)):
                continue
        candidates = [os.path.join(root, literal), os.path.join(folder, literal)]
        if any(os.path.exists(candidate) for candidate in candidates):
            continue
        # A path of an earlier release stands if its paragraph names a commit
        # that holds it.
        start = text.rfind('\n\n', 0, match.start())
        end = text.find('\n\n', match.end())
        paragraph = text[start:end if end >= 0 else len(text)]
        commits = re.findall(r'``([0-9a-f]{7,40})``', paragraph)
        if not any(in_commit(root, commit, literal.rstrip('/')) for commit in commits):
            faults.append(f'{path}: names {literal}, which does not exist here'
                          + (f' nor at {", ".join(commits)}' if commits else ''))

    # Images, figures and includes.
    for match in re.finditer(r'^\s*\.\. (image|figure|include|literalinclude):: (\S+)', text, re.M):
        target = match.group(2)
        if not os.path.exists(os.path.join(folder, target)):
            faults.append(f'{path}: {match.group(1)} {target} does not exist')


def parse_errors(path):
    import docutils.core
    import docutils.utils
    from docutils.parsers.rst import directives, Directive

    class Passive(Directive):
        has_content = True
        optional_arguments = 10
        final_argument_whitespace = True
        option_spec = None

        def run(self):
            return []

    class AnyOptions(dict):
        def __getitem__(self, key):
            return directives.unchanged

        def __contains__(self, key):
            return True

    Passive.option_spec = AnyOptions()
    directives.register_directive('toctree', Passive)
    messages = []

    class Collect:
        def write(self, data):
            messages.append(data)

    text = open(path, encoding='utf-8').read()
    cwd = os.getcwd()
    os.chdir(os.path.dirname(os.path.abspath(path)))
    try:
        docutils.core.publish_doctree(
            text, source_path=os.path.basename(path),
            settings_overrides={'report_level': 3, 'halt_level': 5, 'warning_stream': Collect()})
    finally:
        os.chdir(cwd)
    return [line for line in ''.join(messages).split('\n') if '(ERROR' in line or '(SEVERE' in line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('files', nargs='*')
    parser.add_argument('--root', default='.')
    arguments = parser.parse_args()
    root = arguments.root
    known = ['README.rst'] + sorted(glob.glob(os.path.join(root, 'doc', '*.rst'))) \
        + sorted(glob.glob(os.path.join(root, 'runs', '*.rst'))) \
        + [os.path.join(root, 'eco', 'README.rst'), os.path.join(root, 'tools', 'README.rst')]
    known = [path if os.path.isabs(path) or path.startswith(root) else os.path.join(root, path) for path in known]
    files = arguments.files or known
    titles = {}
    for path in set(known) | set(files):
        if not os.path.exists(path):
            continue
        title, sections = titles_and_sections(path)
        if title:
            titles.setdefault(title, (path, set()))[1].update(sections)
    faults = []
    for path in files:
        if not os.path.exists(path):
            faults.append(f'{path}: missing')
            continue
        check_file(path, root, titles, faults)
        for line in parse_errors(path):
            faults.append(f'{path}: {line.strip()}')
    for fault in faults:
        print(fault)
    verdict = 'FAIL' if faults else 'PASS'
    print(f'doc-refs: {verdict} {len(files)} files, {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
