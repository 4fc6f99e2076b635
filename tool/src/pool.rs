// ----------------------------------------------------------------------------
// pool.rs : timer worker processes, one a scene
// ----------------------------------------------------------------------------

use std::collections::VecDeque;
use std::fs::File;
use std::io::{BufRead, BufReader, LineWriter, Write};
use std::path::{Path, PathBuf};
use std::process::{Child, ChildStdin, Command, Stdio};
use std::sync::mpsc::{self, Receiver, RecvTimeoutError};
use std::sync::{Arc, Mutex};
use std::thread;
use std::time::{Duration, Instant};

use crate::settings::Settings;
use crate::{Failure, Result};

const TAIL_LINES: usize = 12;
const EXIT_WAIT: Duration = Duration::from_secs(10);

// ============================================================================
// Setup
// ============================================================================

// Folder of the project's Tcl scripts: RECLAIM_SCRIPTS, or tcl/ beside the
// tool's sources.
pub fn scripts_dir() -> PathBuf {
    match std::env::var("RECLAIM_SCRIPTS") {
        Ok(dir) if !dir.is_empty() => PathBuf::from(dir),
        _ => Path::new(env!("CARGO_MANIFEST_DIR")).join("..").join("tcl"),
    }
}

// func/slow -> func_slow, for file names
pub fn slug(scene: &str) -> String {
    scene.replace('/', "_")
}

#[derive(Clone, Debug)]
pub struct Launch {
    pub program: PathBuf,
    pub args: Vec<String>,
}

#[derive(Clone, Debug)]
pub struct WorkerSpec {
    pub scene: String,
    pub env: Vec<(String, String)>,
    pub log: PathBuf,
}

fn tcl_list(paths: &[PathBuf]) -> String {
    paths
        .iter()
        .map(|path| path.to_string_lossy().to_string())
        .collect::<Vec<_>>()
        .join(" ")
}

// Each word braced, so blanks survive; settings refuse braces and backslashes.
fn tcl_list_text(words: &[String]) -> String {
    words
        .iter()
        .map(|word| format!("{{{}}}", word))
        .collect::<Vec<_>>()
        .join(" ")
}

// One worker a scene, started as `openroad -no_splash -exit worker.tcl`.
pub fn specs(settings: &Settings, folder: &Path) -> (Launch, Vec<WorkerSpec>) {
    let scripts = scripts_dir();
    let launch = Launch {
        program: settings.openroad.clone(),
        args: vec![
            "-no_splash".to_string(),
            "-exit".to_string(),
            scripts.join("worker.tcl").to_string_lossy().to_string(),
        ],
    };
    let mut specs = Vec::new();
    for scene in settings.scenes() {
        let name = scene.name();
        let mut libs: Vec<PathBuf> = settings
            .liberty_of(&scene.corner)
            .iter()
            .map(|file| file.path.clone())
            .collect();
        libs.extend(settings.macro_liberty.iter().cloned());
        let mode = settings.mode(&scene.mode).expect("scene of a known mode");
        let sdc = &mode.sdc;
        let sdc_vars: Vec<String> = mode
            .vars
            .iter()
            .flat_map(|(name, value)| [name.clone(), value.clone()])
            .collect();
        let env = vec![
            ("RECLAIM_SCENE".to_string(), name.clone()),
            (
                "RECLAIM_ODB".to_string(),
                settings.odb.to_string_lossy().to_string(),
            ),
            ("RECLAIM_LIBS".to_string(), tcl_list(&libs)),
            (
                "RECLAIM_SPEF".to_string(),
                settings
                    .spef_of(&scene.corner)
                    .to_string_lossy()
                    .to_string(),
            ),
            ("RECLAIM_SDC".to_string(), sdc.to_string_lossy().to_string()),
            ("RECLAIM_SDC_VARS".to_string(), tcl_list_text(&sdc_vars)),
            (
                "RECLAIM_DIR".to_string(),
                folder.to_string_lossy().to_string(),
            ),
            (
                "RECLAIM_SCRIPTS".to_string(),
                scripts.to_string_lossy().to_string(),
            ),
        ];
        specs.push(WorkerSpec {
            log: folder
                .join("logs")
                .join(format!("worker_{}.log", slug(&name))),
            scene: name,
            env,
        });
    }
    (launch, specs)
}

// ============================================================================
// Pool
// ============================================================================

enum Event {
    Reply(String),
    Closed,
}

struct Worker {
    scene: String,
    child: Child,
    stdin: Option<ChildStdin>,
    events: Receiver<Event>,
    log: PathBuf,
    tail: Arc<Mutex<VecDeque<String>>>,
    readers: Vec<thread::JoinHandle<()>>,
    dead: bool,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Reply {
    pub scene: String,
    pub ok: bool,
    pub text: String,
}

pub struct Pool {
    workers: Vec<Worker>,
    next_id: u64,
    timeout: Duration,
}

fn copy_lines(
    source: impl std::io::Read + Send + 'static,
    log: Arc<Mutex<LineWriter<File>>>,
    tail: Arc<Mutex<VecDeque<String>>>,
    replies: Option<mpsc::Sender<Event>>,
) -> thread::JoinHandle<()> {
    thread::spawn(move || {
        let reader = BufReader::new(source);
        for line in reader.lines() {
            let Ok(line) = line else { break };
            if let Some(sender) = &replies {
                if line.starts_with("@@") {
                    let _ = sender.send(Event::Reply(line));
                    continue;
                }
            }
            if let Ok(mut file) = log.lock() {
                let _ = writeln!(file, "{}", line);
            }
            if let Ok(mut lines) = tail.lock() {
                if lines.len() == TAIL_LINES {
                    lines.pop_front();
                }
                lines.push_back(line);
            }
        }
        if let Some(sender) = replies {
            let _ = sender.send(Event::Closed);
        }
    })
}

impl Pool {
    pub fn start(settings: &Settings, folder: &Path) -> Result<Pool> {
        let script = scripts_dir().join("worker.tcl");
        if !script.is_file() {
            return Err(Failure::session(format!(
                "worker script {} does not exist",
                script.display()
            )));
        }
        let (launch, specs) = specs(settings, folder);
        Pool::spawn(&launch, &specs, Duration::from_secs_f64(settings.timeout))
    }

    pub fn spawn(launch: &Launch, specs: &[WorkerSpec], timeout: Duration) -> Result<Pool> {
        let mut pool = Pool {
            workers: Vec::new(),
            next_id: 1,
            timeout,
        };
        for spec in specs {
            if let Some(folder) = spec.log.parent() {
                std::fs::create_dir_all(folder).map_err(|error| {
                    Failure::session(format!("{}: {}", folder.display(), error))
                })?;
            }
            let file = File::create(&spec.log)
                .map_err(|error| Failure::session(format!("{}: {}", spec.log.display(), error)))?;
            let log = Arc::new(Mutex::new(LineWriter::new(file)));
            let mut command = Command::new(&launch.program);
            command
                .args(&launch.args)
                .envs(spec.env.iter().map(|(key, value)| (key, value)))
                .stdin(Stdio::piped())
                .stdout(Stdio::piped())
                .stderr(Stdio::piped());
            let mut child = command.spawn().map_err(|error| {
                Failure::session(format!(
                    "cannot start {} for scene {}: {}",
                    launch.program.display(),
                    spec.scene,
                    error
                ))
            })?;
            let tail = Arc::new(Mutex::new(VecDeque::new()));
            let (sender, events) = mpsc::channel();
            let readers = vec![
                copy_lines(
                    child.stdout.take().expect("piped stdout"),
                    log.clone(),
                    tail.clone(),
                    Some(sender),
                ),
                copy_lines(
                    child.stderr.take().expect("piped stderr"),
                    log,
                    tail.clone(),
                    None,
                ),
            ];
            pool.workers.push(Worker {
                scene: spec.scene.clone(),
                stdin: child.stdin.take(),
                child,
                events,
                log: spec.log.clone(),
                tail,
                readers,
                dead: false,
            });
        }
        Ok(pool)
    }

    pub fn scenes(&self) -> Vec<String> {
        self.workers
            .iter()
            .map(|worker| worker.scene.clone())
            .collect()
    }

    pub fn len(&self) -> usize {
        self.workers.len()
    }

    pub fn is_empty(&self) -> bool {
        self.workers.is_empty()
    }

    // The last log lines, once the readers have taken what the worker wrote
    // before it stopped.
    fn tail(&self, index: usize) -> String {
        let worker = &self.workers[index];
        let deadline = Instant::now() + Duration::from_secs(1);
        while worker.readers.iter().any(|reader| !reader.is_finished()) && Instant::now() < deadline
        {
            thread::sleep(Duration::from_millis(10));
        }
        let lines = worker
            .tail
            .lock()
            .map(|lines| lines.clone())
            .unwrap_or_default();
        if lines.is_empty() {
            format!("its log {} is empty", worker.log.display())
        } else {
            format!(
                "last lines of {}:\n    {}",
                worker.log.display(),
                lines.into_iter().collect::<Vec<_>>().join("\n    ")
            )
        }
    }

    fn kill(&mut self, index: usize) {
        let worker = &mut self.workers[index];
        worker.dead = true;
        worker.stdin = None;
        let _ = worker.child.kill();
        let _ = worker.child.wait();
    }

    fn exit_text(&mut self, index: usize) -> String {
        let worker = &mut self.workers[index];
        let deadline = Instant::now() + EXIT_WAIT;
        loop {
            match worker.child.try_wait() {
                Ok(Some(status)) => {
                    return match status.code() {
                        Some(code) => format!("exited with code {}", code),
                        None => "was killed by a signal".to_string(),
                    }
                }
                Ok(None) if Instant::now() < deadline => thread::sleep(Duration::from_millis(20)),
                _ => {
                    let _ = worker.child.kill();
                    let _ = worker.child.wait();
                    return "closed its output and was killed".to_string();
                }
            }
        }
    }

    fn send(&mut self, index: usize, request: &str) -> Result<u64> {
        let id = self.next_id;
        self.next_id += 1;
        let worker = &mut self.workers[index];
        if worker.dead {
            return Err(Failure::session(format!(
                "worker {} is no longer running",
                worker.scene
            )));
        }
        let line = format!("{} {}\n", id, request.trim());
        let written = match worker.stdin.as_mut() {
            Some(stdin) => stdin.write_all(line.as_bytes()).and_then(|_| stdin.flush()),
            None => Err(std::io::Error::other("input closed")),
        };
        if let Err(error) = written {
            let scene = worker.scene.clone();
            let exit = self.exit_text(index);
            self.workers[index].dead = true;
            return Err(Failure::session(format!(
                "worker {} took no request '{}' ({}), and {}; {}",
                scene,
                request,
                error,
                exit,
                self.tail(index)
            )));
        }
        Ok(id)
    }

    fn wait(&mut self, index: usize, id: u64, request: &str, deadline: Instant) -> Result<Reply> {
        let event = {
            let worker = &self.workers[index];
            let left = deadline.saturating_duration_since(Instant::now());
            worker.events.recv_timeout(left)
        };
        let scene = self.workers[index].scene.clone();
        match event {
            Ok(Event::Reply(line)) => parse_reply(&line, id, &scene, request),
            Ok(Event::Closed) | Err(RecvTimeoutError::Disconnected) => {
                let exit = self.exit_text(index);
                self.workers[index].dead = true;
                Err(Failure::session(format!(
                    "worker {} {} before it answered '{}'; {}",
                    scene,
                    exit,
                    request,
                    self.tail(index)
                )))
            }
            Err(RecvTimeoutError::Timeout) => {
                self.kill(index);
                Err(Failure::session(format!(
                    "worker {} gave no reply to '{}' within {} s and was stopped; {}",
                    scene,
                    request,
                    self.timeout.as_secs_f64(),
                    self.tail(index)
                )))
            }
        }
    }

    // One request to one worker.
    pub fn request(&mut self, index: usize, request: &str) -> Result<Reply> {
        let deadline = Instant::now() + self.timeout;
        let id = self.send(index, request)?;
        self.wait(index, id, request, deadline)
    }

    // One request to every worker at once, each made from its scene name.
    // The workers run side by side and the answers come back in scene order.
    pub fn each(&mut self, make: impl Fn(&str) -> String) -> Result<Vec<Reply>> {
        let deadline = Instant::now() + self.timeout;
        let requests: Vec<String> = self
            .workers
            .iter()
            .map(|worker| make(&worker.scene))
            .collect();
        let mut ids = Vec::new();
        for (index, request) in requests.iter().enumerate() {
            ids.push(self.send(index, request)?);
        }
        let mut replies = Vec::new();
        for (index, request) in requests.iter().enumerate() {
            replies.push(self.wait(index, ids[index], request, deadline)?);
        }
        Ok(replies)
    }

    pub fn all(&mut self, request: &str) -> Result<Vec<Reply>> {
        self.each(|_| request.to_string())
    }

    // As `each`, with an err reply counted as a failed session.
    pub fn each_ok(&mut self, make: impl Fn(&str) -> String) -> Result<Vec<String>> {
        let replies = self.each(&make)?;
        let mut texts = Vec::new();
        for reply in replies {
            if !reply.ok {
                return Err(Failure::session(format!(
                    "worker {} refused '{}': {}",
                    reply.scene,
                    make(&reply.scene),
                    reply.text
                )));
            }
            texts.push(reply.text);
        }
        Ok(texts)
    }

    // Asks every worker to quit and waits for it to exit.
    pub fn quit(mut self) -> Result<()> {
        let replies = self.all("quit");
        for index in 0..self.workers.len() {
            if !self.workers[index].dead {
                self.workers[index].stdin = None;
                self.exit_text(index);
                self.workers[index].dead = true;
            }
        }
        replies.map(|_| ())
    }
}

impl Drop for Pool {
    fn drop(&mut self) {
        for index in 0..self.workers.len() {
            if !self.workers[index].dead {
                self.kill(index);
            }
        }
    }
}

fn parse_reply(line: &str, id: u64, scene: &str, request: &str) -> Result<Reply> {
    let protocol = |what: &str| {
        Failure::session(format!(
            "worker {} answered '{}' with '{}': {}",
            scene, request, line, what
        ))
    };
    let body = line
        .strip_prefix("@@ ")
        .ok_or_else(|| protocol("no blank after @@"))?;
    let mut parts = body.splitn(3, ' ');
    let found: u64 = parts
        .next()
        .and_then(|text| text.parse().ok())
        .ok_or_else(|| protocol("no request number"))?;
    if found != id {
        return Err(protocol(&format!(
            "the reply is to request {}, not {}",
            found, id
        )));
    }
    let ok = match parts.next() {
        Some("ok") => true,
        Some("err") => false,
        _ => return Err(protocol("the status is neither ok nor err")),
    };
    Ok(Reply {
        scene: scene.to_string(),
        ok,
        text: parts.next().unwrap_or("").to_string(),
    })
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    fn fake(folder: &Path, scenes: &[&str], timeout: f64) -> Pool {
        let launch = Launch {
            program: PathBuf::from("tclsh"),
            args: vec![Path::new(env!("CARGO_MANIFEST_DIR"))
                .join("../tests/cases/pool/worker.tcl")
                .to_string_lossy()
                .to_string()],
        };
        let specs: Vec<WorkerSpec> = scenes
            .iter()
            .map(|scene| WorkerSpec {
                scene: scene.to_string(),
                env: vec![("RECLAIM_SCENE".to_string(), scene.to_string())],
                log: folder
                    .join("logs")
                    .join(format!("worker_{}.log", slug(scene))),
            })
            .collect();
        Pool::spawn(&launch, &specs, Duration::from_secs_f64(timeout)).unwrap()
    }

    fn folder(tag: &str) -> PathBuf {
        let path =
            std::env::temp_dir().join(format!("reclaim-pool-{}-{}", tag, std::process::id()));
        let _ = std::fs::remove_dir_all(&path);
        path
    }

    #[test]
    fn requests_replies_and_logs() {
        let folder = folder("basic");
        let mut pool = fake(&folder, &["func/slow", "test/fast"], 20.0);
        let replies = pool.all("ready").unwrap();
        assert_eq!(replies[0].text, "func/slow");
        assert_eq!(replies[1].text, "test/fast");
        let texts = pool
            .each_ok(|scene| format!("echo {} one two", scene))
            .unwrap();
        assert_eq!(texts, vec!["func/slow one two", "test/fast one two"]);
        let reply = pool.request(1, "fail").unwrap();
        assert!(!reply.ok);
        assert_eq!(reply.text, "asked to fail");
        let error = pool.each_ok(|_| "fail".to_string()).unwrap_err();
        assert_eq!(error.code, crate::EXIT_SESSION);
        pool.quit().unwrap();
        let log = std::fs::read_to_string(folder.join("logs/worker_func_slow.log")).unwrap();
        assert!(log.contains("fake worker: echo"), "{}", log);
        assert!(!log.contains("@@"), "{}", log);
        let _ = std::fs::remove_dir_all(&folder);
    }

    #[test]
    fn parallel_requests_overlap() {
        let folder = folder("parallel");
        let mut pool = fake(&folder, &["a/slow", "a/fast", "b/slow", "b/fast"], 20.0);
        let start = Instant::now();
        pool.all("sleep 0.5").unwrap();
        let elapsed = start.elapsed().as_secs_f64();
        assert!(
            elapsed < 1.5,
            "four half-second requests took {} s",
            elapsed
        );
        pool.quit().unwrap();
        let _ = std::fs::remove_dir_all(&folder);
    }

    #[test]
    fn dead_and_slow_workers_fail_clearly() {
        let folder = folder("dead");
        let mut pool = fake(&folder, &["func/slow"], 20.0);
        let error = pool.request(0, "die").unwrap_err();
        assert_eq!(error.code, crate::EXIT_SESSION);
        assert!(
            error.message.contains("exited with code 3"),
            "{}",
            error.message
        );
        assert!(error.message.contains("about to exit"), "{}", error.message);
        assert!(pool.request(0, "ready").is_err());

        let mut pool = fake(&folder, &["func/slow"], 0.5);
        let error = pool.request(0, "sleep 5").unwrap_err();
        assert!(
            error.message.contains("no reply to 'sleep 5' within 0.5 s"),
            "{}",
            error.message
        );

        let mut pool = fake(&folder, &["func/slow"], 5.0);
        let error = pool.request(0, "badid").unwrap_err();
        assert!(error.message.contains("not 1"), "{}", error.message);
        let _ = std::fs::remove_dir_all(&folder);
    }

    #[test]
    fn missing_program() {
        let launch = Launch {
            program: PathBuf::from("/nonexistent/openroad"),
            args: Vec::new(),
        };
        let folder = folder("missing");
        let specs = vec![WorkerSpec {
            scene: "func/slow".to_string(),
            env: Vec::new(),
            log: folder.join("x.log"),
        }];
        let error = Pool::spawn(&launch, &specs, Duration::from_secs(1))
            .err()
            .unwrap();
        assert_eq!(error.code, crate::EXIT_SESSION);
        assert!(
            error.message.contains("cannot start /nonexistent/openroad"),
            "{}",
            error.message
        );
        let _ = std::fs::remove_dir_all(&folder);
    }
}
